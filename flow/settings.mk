# Flow settings by stage

# Speed grade
# g17 is the 17 GBd grade (clk at 1.0625 GHz), the released one; g18 is the 18 GBd grade (clk at 1.125 GHz), built in
# a folder of its own
GRADE ?= g17
ifeq ($(GRADE),g17)
CLK_PERIOD_PS    = 941
BUILD_ROOT       = build
GRADE_SUFFIX     =
else ifeq ($(GRADE),g18)
CLK_PERIOD_PS    = 889
BUILD_ROOT       = build/g18
GRADE_SUFFIX     = _g18
else
$(error GRADE is g17 or g18, not $(GRADE))
endif
export CLK_PERIOD_PS
-include flow/grade_$(GRADE).mk

# Platform
PLATFORM_DIR    ?= /opt/orfs/flow/platforms/asap7
LIB_DIR          = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF         = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SRAM_NAME        = fakeregfile_128x64
SRAM_LEF         = $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef
SRAM_LIB         = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_NAME).lib
# Thread count of every OpenROAD run, pinned so that a run repeats exactly
# Released results were made with 6 threads. The 18 GBd top was made with 8 (TOP_THREADS in its grade's settings).
THREADS         ?= 6
TOP_THREADS     ?= $(THREADS)

# Liberty at the slow corner for one threshold flavour (R, L or SL)
slow_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_SS_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_SS_nldm_220123.lib
cell_lef  = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(1)_1x_220121a.lef
cell_gds  = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(1)_220121a.gds
corner_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_$(2)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_$(2)_nldm_220123.lib
fast_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_FF_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_FF_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_FF_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_FF_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_FF_nldm_220123.lib

# Synthesis
# The first flavour gives the flops. SLVT is kept for repair because of the 25% cap.
SYNTH_VT        ?= R L
SYNTH_LIBS       = $(foreach vt,$(SYNTH_VT),$(call slow_libs,$(vt)))
SYNTH_SEQ_LIB    = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
# DFFHQx4 has no scan twin, and plain flops other than DFFHQNx1 would need their own scan swap
SYNTH_DONT_USE  ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DHL* DLL* ASYNC*
# Map carry chains as Kogge-Stone trees and leave the kit's full adders unused. With the default
# ripple carry, make dplace left the tracker's offset loop 220 ps short of the clock.
SYNTH_ADDER_MAP ?=
SYNTH_EXTRA_MAP ?= +/choices/kogge-stone.v
SYNTH_NOABC     ?= 1
SYNTH_DELAY_PS  ?= $(CLK_PERIOD_PS)
SYNTH_TIE_HIGH   = TIEHIx1_ASAP7_75t_R H
SYNTH_TIE_LOW    = TIELOx1_ASAP7_75t_R L
SYNTH_DRIVER     = BUFx2_ASAP7_75t_R
SYNTH_LOAD_FF    = 3.9
SYNTH_SETTINGS   = SYNTH_VT SYNTH_DONT_USE SYNTH_ADDER_MAP SYNTH_EXTRA_MAP SYNTH_NOABC SYNTH_DELAY_PS SYNTH_TIE_HIGH \
                   SYNTH_TIE_LOW SYNTH_DRIVER SYNTH_LOAD_FF

# Timing views for the OpenROAD stages
PLACE_VT        ?= R L SL
TIMING_LIBS      = $(foreach vt,$(PLACE_VT),$(call slow_libs,$(vt))) $(SRAM_LIB)
FAST_TIMING_LIBS = $(foreach vt,$(PLACE_VT),$(call fast_libs,$(vt))) $(SRAM_LIB)
CELL_LEFS        = $(foreach vt,$(PLACE_VT),$(call cell_lef,$(vt)))
LEFS             = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)

# Floorplan
SITE             = asap7sc7p5t
FIRST_OUTLINE    = 60 150
UTILIZATION     ?= 0.53
ASPECT          ?= 2.5
CORE_MARGIN     ?= 1.08
# Area that repair adds after the floorplan, as a share of the placed cell area
REPAIR_GROWTH   ?= 0.0
SRAM_CHANNEL    ?= 9.0
SRAM_HALO       ?= 2.0 1.0
TAP_CELL         = TAPCELL_ASAP7_75t_R
TAP_DISTANCE    ?= 25
SYMBOL_PIN_PITCH = 0.144
SPINE_PIN_PITCH ?= 0.48
PIN_LAYER        = M4
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M5
FLOORPLAN_SETTINGS = FIRST_OUTLINE UTILIZATION ASPECT CORE_MARGIN REPAIR_GROWTH SRAM_CHANNEL SRAM_HALO TAP_CELL TAP_DISTANCE \
                     SYMBOL_PIN_PITCH SPINE_PIN_PITCH PIN_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                     PLACE_VT SITE

# Power grid
PDN_RAIL_WIDTH   = 0.018
PDN_STRIPE_WIDTH = 0.12
PDN_STRIPE_SPACING = 0.072
PDN_STRIPE_PITCH ?= 2.976
PDN_STRIPE_OFFSET ?= 1.5
PDN_SETTINGS     = PDN_RAIL_WIDTH PDN_STRIPE_WIDTH PDN_STRIPE_SPACING PDN_STRIPE_PITCH PDN_STRIPE_OFFSET

# Scan
SCAN_FLOP        = SDFHx1_ASAP7_75t_R
SCAN_PLAIN_FLOPS = DFFHQNx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R
SCAN_CHAINS      = 6
SCAN_MAX_LENGTH  = 1000
# Width of the serpentine's vertical stripes when the chains are stitched by location
SCAN_STRIPE     ?= 3.0
SCAN_SETTINGS    = SCAN_FLOP SCAN_PLAIN_FLOPS SCAN_CHAINS
CHAINS_SETTINGS  = SCAN_FLOP SCAN_CHAINS SCAN_MAX_LENGTH SCAN_STRIPE PORT_BUFFER

# Placement
KEEPOUT_SIZE     = 10 30
PLACE_DENSITY   ?= 0.62
PLACE_TIMING    ?= 1
PLACE_ROUTABILITY ?= 0
PLACE_SETTINGS   = PLACE_DENSITY PLACE_TIMING PLACE_ROUTABILITY KEEPOUT_SIZE
PORT_BUFFER      = BUFx2_ASAP7_75t_R
REPAIR_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# Tie cells stand this far (um) from the pin they hold, one for each pin
TIE_SEPARATION  ?= 1
DPLACE_SETTINGS  = PORT_BUFFER REPAIR_DONT_USE TIE_SEPARATION

# Clock tree
# Clock wires are estimated on M5, whose resistance is a third of the platform's default clock wire.
# The clock buffers are SLVT because the 595 ps insertion cap leaves the partition about 250 ps: with RVT
# buffers its tree took 318 to 398 ps from the clock pin, with SLVT 211 to 264 ps, for 2.6% of the cells.
# Leaves of 10 sinks within 20 um keep the clock-pin slew under 60 ps.
CTS_BUFFERS     ?= BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
CTS_ROOT_BUFFER ?= BUFx12_ASAP7_75t_SL
# Each SRAM's two clock pins (25 fF each) get a buffer of their own
CTS_SRAM_BUFFER ?= BUFx12_ASAP7_75t_SL
# Tree levels above its nearest leaf from which each SRAM's clock buffer is fed, so that the SRAM is clocked that
# much ahead of the registers that write it
CTS_SRAM_ADVANCE_LEVELS ?= 0
# Distance (um) from the SRAM's edge at which its clock buffer stands, or 0 for beside its clock pin
# Beside the clock pin the buffer ends a row at the SRAM's halo, where the rail is fed from one side only. In run P18
# SRAM 1's BUFx12 and a leaf buffer shared such a rail end and dropped 0.405% against 0.4%. With run P18's powers on
# the tree stage's placement, 4 um in took the worst drop from 0.403% to 0.273%, still at that buffer, so the leaf
# buffers are left where the tree builder put them.
CTS_SRAM_BUFFER_INSET ?= 4
CTS_WIRE_LAYER  ?= M5
CTS_CLUSTER_SIZE ?= 10
CTS_CLUSTER_DIAMETER ?= 20
HOLD_MARGIN_PS  ?= 10
# Hold margin of the repair at global routing
# In run P19 the path from scan_in[0] lost 12 ps of hold between global routing (+10.1 ps) and extraction (-1.9 ps),
# through the clock arrival at its flop; run P18 lost 6 ps on a like path.
GRT_HOLD_MARGIN_PS ?= 16
SETUP_MARGIN_PS ?= 5
# Hold buffers: the kit's delay cells give each SRAM input its 50 ps of hold in one or two cells where BUFx2 needs five
HOLD_CELLS      ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# Clock nets are routed on M4 and M5, the layers that the clock tree's wire estimate assumes
CLOCK_ROUTING_LAYERS ?= M4-M5
# Leaves are split until the worst clock-pin slew, estimated from placement at the slow corner, is under this.
# The limit is 60 ps at the typical corner. On the routed leaves of run P4 the slow corner read 1.38 to 1.40
# times the typical, so 83 ps; the target leaves room for the routed wire's detours.
CTS_LEAF_SLEW_PS ?= 65
# 1 to feed the clock-gate enables behind an input's port buffer from ahead of the hold cells that its registers need
GATE_ENABLE_BYPASS ?= 0
CTS_SETTINGS     = CTS_BUFFERS CTS_ROOT_BUFFER CTS_WIRE_LAYER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER HOLD_MARGIN_PS \
                   SETUP_MARGIN_PS REPAIR_DONT_USE HOLD_CELLS CTS_LEAF_SLEW_PS CTS_SRAM_BUFFER CTS_SRAM_ADVANCE_LEVELS CTS_SRAM_BUFFER_INSET \
                   GATE_ENABLE_BYPASS

# Routing
# Share of each layer's tracks that global routing leaves to the detailed router
ROUTE_ADJUSTMENT ?= M2 0.5 M3 0.4 M4 0.3 M5 0.3
ROUTE_THREADS   ?= $(THREADS)
# Slew and capacitance margin (%) of the repair on the global route, or 0 for none
# The routed wire can take a longer way round the SRAM column than the estimate. Run P12 routed a NOR2x1 on the spine
# side to a write register's D pin on the port side over about 100 um, through the bay above the SRAMs, and read
# 321.0 ps of slew at SS against 320 ps, on a net that the repair without a margin had passed.
SLEW_MARGIN     ?= 30
GRT_SETTINGS     = ROUTE_ADJUSTMENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_MARGIN_PS GRT_HOLD_MARGIN_PS REPAIR_DONT_USE \
                   HOLD_CELLS CLOCK_ROUTING_LAYERS GATE_ENABLE_BYPASS SLEW_MARGIN
ROUTE_SETTINGS   = MIN_ROUTING_LAYER MAX_ROUTING_LAYER
# Attempts of the routing repair, each ended early by a pin without access point
ROUTE_FIX_ATTEMPTS ?= 3
ROUTE_FIX_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_ROUTING_LAYERS ROUTE_ADJUSTMENT ROUTE_FIX_ATTEMPTS

# Final views
# Each threshold flavour has its own implant, so every flavour needs its own fill
FILL_CELLS       = $(foreach vt,$(PLACE_VT),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
                   DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
RCX_RULES        = $(PLATFORM_DIR)/rcx_patterns.rules
CELL_GDS         = $(foreach vt,$(PLACE_VT),$(call cell_gds,$(vt)))
GDS_LAYER_MAP    = $(wildcard $(PLATFORM_DIR)/*.map)
KLAYOUT_TECH     = $(PLATFORM_DIR)/KLayout/asap7.lyt
FINAL_SETTINGS   = FILL_CELLS RCX_RULES

# Abstract
# Supply pins are listed in segments at the top's M6 strap pitch, so that the top's IR analysis feeds the partition
# along its stripes and not at their middle row
VIEW_PIN_SEGMENT = 5.4
# Transition limit on the partition's data inputs. The partition was closed behind a BUFx2 (about 20 ps), and a
# flat trial at 60 ps lost 20 ps on the worst crossing; the top's repair keeps a further 30% in hand.
VIEW_INPUT_MAX_TRANSITION_PS = 80
