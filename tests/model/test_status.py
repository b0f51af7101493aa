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


def test_fe_reset_marks_enabled_bands():
    status = StatusRegister()
    status.cycle(band_enable=0xFF)
    assert status.fe_reset == 0
    status.cycle(fe_in_reset=1, band_enable=0x00)
    assert status.fe_reset == 0
    status.cycle(fe_in_reset=1, band_enable=0x05)
    assert status.fe_reset == 0x05
    status.cycle(fe_in_reset=1, band_enable=0x09)
    status.cycle(band_enable=0xFF)
    assert status.fe_reset == 0x0D


def test_fe_reset_leaves_other_flags():
    status = StatusRegister()
    status.cycle(overflow=0x02, recentre=0x10, bound=0x40, bad_address=1)
    before = status.read()
    status.cycle(fe_in_reset=1, band_enable=0x03)
    assert status.read() == before | (0x03 << 26)


def test_fe_reset_write_one_to_clear():
    status = StatusRegister()
    status.cycle(fe_in_reset=1, band_enable=0x0F)
    status.cycle(write=0x05 << 26, band_enable=0x0F)
    assert status.fe_reset == 0x0A
    status.cycle(write=0xFF << 18, band_enable=0x0F)
    assert status.fe_reset == 0x0A
    status.cycle(write=0x0A << 26, band_enable=0x0F)
    assert status.fe_reset == 0


def test_fe_reset_write_during_reset_keeps_flag():
    status = StatusRegister()
    status.cycle(fe_in_reset=1, band_enable=0x06)
    status.cycle(write=0xFF << 26, fe_in_reset=1, band_enable=0x06)
    assert status.fe_reset == 0x06
    status.cycle(write=0xFF << 26, band_enable=0x06)
    assert status.fe_reset == 0


def test_core_reset_clears_fe_reset():
    status = StatusRegister()
    status.cycle(fe_in_reset=1, band_enable=0xFF, overflow=0x01)
    status.reset()
    assert status.read() == 0


def test_fe_reset_read_position():
    status = StatusRegister()
    status.cycle(fe_in_reset=1, band_enable=0x81, overflow=0xFF)
    assert status.read() == (0x81 << 26) | (0xFF << 18)
    assert status.read() >> 34 == 0
