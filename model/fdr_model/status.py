"""STATUS register and input FIFO overflow"""

from . import NUM_BANDS

FIFO_WORDS = 64
BAND_MASK = (1 << NUM_BANDS) - 1


class StatusRegister:
    """Sticky flags of STATUS, one core cycle at a time.

    Each flag is set by its event and cleared by writing 1 to it. An event in
    the cycle of the clearing write keeps its flag set. rst_core_n clears
    every flag, and rst_fe_n alone changes only fe_reset.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.recentre = 0
        self.bound = 0
        self.bad_address = 0
        self.overflow = 0
        self.fe_reset = 0

    def cycle(self, write=None, recentre=0, bound=0, bad_address=0, overflow=0, fe_in_reset=0,
              band_enable=0):
        """Advance one core cycle with the events raised in it and an optional write of STATUS.

        fe_in_reset is 1 while the core's copy of rst_fe_n is asserted, and
        band_enable is CONTROL.band_enable in that cycle.
        """
        clear = 0 if write is None else write
        fe_reset = band_enable & BAND_MASK if fe_in_reset else 0
        self.recentre = (self.recentre & ~clear & BAND_MASK) | recentre
        self.bound = (self.bound & ~(clear >> 8) & BAND_MASK) | bound
        self.bad_address = (self.bad_address & ~(clear >> 17) & 1) | bad_address
        self.overflow = (self.overflow & ~(clear >> 18) & BAND_MASK) | overflow
        self.fe_reset = (self.fe_reset & ~(clear >> 26) & BAND_MASK) | fe_reset

    def read(self, lp_active=0):
        """Return the register as read over the ring."""
        return (self.recentre | self.bound << 8 | lp_active << 16 | self.bad_address << 17
                | self.overflow << 18 | self.fe_reset << 26)


class InputFifo:
    """Sample count of one band's input FIFO.

    A sample that arrives while the FIFO holds all its words is dropped, is
    not counted and raises the band's overflow flag.
    """

    def __init__(self, words=FIFO_WORDS):
        self.words = words
        self.stored = 0
        self.received = 0
        self.dropped = 0

    def arrive(self):
        """Take one sample and return True when it was dropped."""
        if self.stored >= self.words:
            self.dropped += 1
            return True
        self.stored += 1
        self.received += 1
        return False

    def drain(self, count=1):
        """Pass up to `count` samples on to the delay line and return how many left."""
        moved = min(count, self.stored)
        self.stored -= moved
        return moved
