"""STATUS flags and FIFO overflow"""

from fdr_model.status import FIFO_WORDS, InputFifo, StatusRegister


def test_flags_are_sticky_until_written():
    status = StatusRegister()
    status.cycle(overflow=0x02)
    status.cycle()
    assert status.read() == 0x02 << 18
    status.cycle(write=0x02 << 18)
    assert status.read() == 0


def test_event_in_clearing_cycle_wins():
    status = StatusRegister()
    status.cycle(overflow=0x01, recentre=0x04)
    status.cycle(write=(0x01 << 18) | 0x04, overflow=0x01)
    assert status.overflow == 0x01
    assert status.recentre == 0


def test_write_clears_only_its_bits():
    status = StatusRegister()
    status.cycle(overflow=0x81, bound=0x10, bad_address=1)
    status.cycle(write=0x80 << 18)
    assert status.read(lp_active=1) == (0x01 << 18) | (0x10 << 8) | (1 << 17) | (1 << 16)


def test_fifo_drops_only_when_full():
    fifo = InputFifo()
    drops = [fifo.arrive() for _ in range(FIFO_WORDS)]
    assert not any(drops)
    assert fifo.arrive()
    assert fifo.received == FIFO_WORDS and fifo.dropped == 1
    fifo.drain()
    assert not fifo.arrive()
    assert fifo.received == FIFO_WORDS + 1
