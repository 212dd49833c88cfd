# Settings of the 18 GBd grade

# Build the top with 8 threads, the count of the runs that closed it
TOP_THREADS ?= 8

# Clock each SRAM two tree levels ahead of its writers
# In run P8 the hold buffers on the SRAM inputs held up to 55 ps at the fast corner beyond what hold needed, and the
# SRAM paths had over 580 ps of setup slack at 0.941 ns. Three levels (run P9b) clocked the SRAMs at 180 ps inside the
# partition at SS and its latest registers at 266 ps: with the top's pin arrivals of 266 to 280 ps, the partitions
# alone spread over 101 ps in flat timing (run T15), against the 100 ps skew target. Two levels leave room for the top.
CTS_SRAM_ADVANCE_LEVELS ?= 2

# Feed the capture clock gates' enables from ahead of the hold cells on cr_valid
# In run T15 an HB4xp67 on cr_valid's stem, which the capture registers' hold asked for, took 109 ps at SS from the
# path into the capture clock gates, which are clocked about 175 ps ahead of those registers: flat timing read
# -54.9 ps there.
GATE_ENABLE_BYPASS ?= 1

# Stand each SRAM's clock buffer 4 um clear of the SRAM
# Run P8 dropped 0.379% of the 0.4% budget at 1.0625 GHz, and the faster clock adds 6% of power. The worst drops
# (2.65 mV against 2.0 mV at the SRAMs' own pins) were at the SRAM clock buffers, BUFx12 at the row ends beside the
# SRAMs, whose rails are fed from one side only. Straps at half the pitch instead overflowed global routing over the
# SRAMs in run P9.
CTS_SRAM_BUFFER_INSET ?= 4

# Hold the spine's logic around the monitor in global placement
# At 0.5 the band packed solid and spilled into the port strips (-295 ps after repair). At 0.3 (y = 233 to 443 um)
# the top read -0.7 ps after repair and -33.6 ps at global routing, against -8.5 and -60.3 ps without the band.
TOP_PLACE_BAND_UTIL ?= 0.3

# SLVT cells in the top's synthesis as well as in repair
TOP_SYNTH_VT ?= R L SL

# Count a commit one cycle later, for the spine registers' path into the slip counters
TOP_SYNTH_DEFINES ?= KANTELE_COUNT_STAGE
