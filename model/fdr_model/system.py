"""Eight-band system model"""

import dataclasses

from . import FRACTION_BITS, NUM_BANDS
from . import scheduler
from .band import BandModel


@dataclasses.dataclass
class SystemConfig:
    bands: list
    lp_bands: int = 0x3F
    epoch_ticks: int = 1023
    occupancy_low: int = 17
    occupancy_high: int = 301


class SystemModel:
    """All bands on the common grid, one tick at a time.

    Every enabled band starts in tick 0, so a band's tick index equals the
    grid tick. `bands` holds a BandConfig per band, or None for a disabled
    band. The mode of each tick comes from step(), and a change of mode is
    a switch at that tick.

    With an arrival function, received(band, tick) -> samples received, the
    occupancy of every band is checked once a tick. A band outside the bounds
    makes all bands move by the same whole number of ticks, chosen to bring
    that band back to its coarse delay.
    """

    def __init__(self, config, mode=scheduler.WIDE, arrival=None):
        self.config = config
        self.mode = mode
        self.lp_bands = config.lp_bands
        self.arrival = arrival
        self.tick = 0
        self.epoch = 0
        self.bands = [BandModel(c, mode) if c is not None else None for c in config.bands]
        self.epoch_flags = [[] for _ in range(NUM_BANDS)]
        self.switches = []
        self.recentres = []

    def push_inputs(self, band, samples):
        self.bands[band].push_inputs(samples)

    def kept(self):
        """Return the bands issued in the current mode."""
        return [b for _, b in scheduler.issue_slots(self.mode, self.lp_bands)]

    def step(self, mode=None):
        """Run one grid tick, entering `mode` first when it differs from the current one."""
        if mode is not None and mode != self.mode:
            self._switch(mode)

        received = None
        bounds = None
        if self.arrival is not None:
            received = [self.arrival(b, self.tick) for b in range(NUM_BANDS)]
            bounds = (self.config.occupancy_low, self.config.occupancy_high)
            self._check_occupancy(received, bounds)

        # issue the kept bands in slot order, advance the parked ones
        first = True
        kept = self.kept()
        for b, band in enumerate(self.bands):
            if band is None:
                continue
            if b in kept:
                band.issue(defer=True,
                           received=None if received is None else received[b],
                           bounds=bounds)
                self.epoch_flags[b].append(int(first and self.epoch == 0))
                first = False
            else:
                band.park()

        self.epoch = (self.epoch + 1) % (self.config.epoch_ticks + 1)
        self.tick += 1

    def run(self, ticks, schedule=None):
        """Run `ticks` ticks. schedule maps a tick to the mode that starts in it."""
        schedule = schedule or {}
        for _ in range(ticks):
            self.step(schedule.get(self.tick))
        return self.outputs()

    def outputs(self):
        """Return per band the list of Outputs (an empty list for a disabled band)."""
        return [band.flush() if band is not None else [] for band in self.bands]

    def recentre(self, ticks):
        """Move every band, its tone oscillators and the epoch count by `ticks` ticks."""
        for band in self.bands:
            if band is not None:
                band.recentre(ticks)
        self.epoch = (self.epoch + ticks) % (self.config.epoch_ticks + 1)
        self.recentres.append((self.tick, ticks))

    def _switch(self, mode):
        for band in self.bands:
            if band is not None:
                band.switch(mode)
        if mode == scheduler.LOWPOWER:
            self.lp_bands = self.config.lp_bands
        self.mode = mode
        self.switches.append((self.tick, mode))

    def _check_occupancy(self, received, bounds):
        for b, band in enumerate(self.bands):
            if band is None:
                continue
            occupancy = band.occupancy(received[b])
            if bounds[0] <= occupancy <= bounds[1]:
                continue
            ratio = band.config.rate / (1 << FRACTION_BITS)
            ticks = round((occupancy - band.config.coarse) / ratio)
            self.recentre(ticks)
            return b
        return None
