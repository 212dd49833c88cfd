# Settings of the 18 GBd grade

# Clock each SRAM three tree levels ahead of its writers
# In run P8 the hold buffers on the SRAM inputs held up to 55 ps at the fast corner beyond what hold needed. Three
# levels above the leaf come about 65 ps earlier there, and the SRAM paths had over 580 ps of setup slack at 0.941 ns.
CTS_SRAM_ADVANCE_LEVELS ?= 3

# Supply straps at half the pitch
# Run P8 dropped 0.379% of the 0.4% budget at 1.0625 GHz, worst beside the SRAMs, and the faster clock adds 6% of
# power.
PDN_STRIPE_PITCH ?= 1.488

# SLVT cells in the top's synthesis as well as in repair
TOP_SYNTH_VT ?= R L SL
