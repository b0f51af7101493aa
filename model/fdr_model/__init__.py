"""Reference model of the Ammolite-FDR resampler."""

NUM_BANDS = 8
ACC_BITS = 40
FRACTION_BITS = 32
GRID_MSPS = 102.3
