# Replica flow settings

replica := $(BUILD)/lpm_replica/%

# Design
$(replica): export TOP = lpm_replica
$(replica): export RTL_FILES = rtl/lpm_pkg.sv $(filter-out rtl/lpm_pkg.sv rtl/elgafar_lpm.sv rtl/lpm_top_% rtl/lpm_sync.sv rtl/lpm_reset_sync.sv,$(sort $(wildcard rtl/*.sv)))
$(replica): export CLOCKS = clk_core
$(replica): export RESET = rst_core_n
$(replica): export SDC_FUNC = flow/sdc/lpm_replica_func.sdc
$(replica): export SDC_SHIFT = flow/sdc/lpm_replica_shift.sdc
$(replica): export SDC_FILES = flow/sdc/lpm_replica_ports.sdc
$(replica): export MACROS = fakeram7_128x64 fakeram_256x64 fakeram7_256x32 fakeram_256x128
$(replica): export MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
$(replica): export MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Synthesis
# The corrected pending bits carry the B0 change and have no reader in A0.
$(replica): export KEEP_NAMES = *hash_pending_q*

# Floorplan
# The die is set from the first placement for 54% of the core in cells, taps and macros.
$(replica): export DIE_WIDTH = 159
$(replica): export DIE_HEIGHT = 159
$(replica): export CORE_MARGIN = 1.08
$(replica): export UTILIZATION_TARGET = 54
$(replica): export UTILIZATION_TOLERANCE = 3
$(replica): export MACRO_GAP = 2.16
$(replica): export MACRO_HALO_X = 2.16
$(replica): export MACRO_HALO_Y = 1.08
$(replica): export HASH_CHANNEL_MIN = 5.4
$(replica): export MACRO_SPACING = 0.072
$(replica): export FRONT_TRIE_MACROS = *front*level1* *front*level2* *front*level3*
$(replica): export BACK_TRIE_MACROS = *back*level1* *back*level2* *back*level3*
$(replica): export HASH_MACROS = *hash*
$(replica): export NEXT_HOP_MACROS = *next_hop*
$(replica): export NORTH_PINS = key_* result_*
$(replica): export SOUTH_PINS = clk_core rst_core_n bubble_* err_* init_done scan_*
$(replica): export PIN_LAYERS = M4 M5
$(replica): export TAP_CELL = TAPCELL_ASAP7_75t_R
$(replica): export TAP_DISTANCE = 25

# Power grid
# The M5 straps are the replica's power pins, which the top reaches from M6.
$(replica): export RAIL_WIDTH = 0.018
$(replica): export STRAP_WIDTH = 0.216
$(replica): export STRAP_SPACING = 0.264
$(replica): export STRAP_PITCH = 10.8
$(replica): export STRAP_OFFSET = 2.7
# The pairs beside the trie columns stand this far outside the halos.
$(replica): export HALO_STRAP_GAP = 0.1

# Scan
$(replica): export SCAN_CHAINS = 4
$(replica): export SCAN_FLOP = SDFHx1_ASAP7_75t_R

# Placement
$(replica): export MIN_ROUTING_LAYER = M2
$(replica): export MAX_ROUTING_LAYER = M5
$(replica): export PLACE_DENSITY = 0.62
$(replica): export PORT_BUFFER = BUFx2_ASAP7_75t_R
$(replica): export SPARE_SHARE = 2
$(replica): export SPARE_REACH = 25
$(replica): export SPARE_CELLS = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R AO22x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
$(replica): export TIE_LOW = TIELOx1_ASAP7_75t_R

# Clock tree
# The SRAM clock pins are hung on the register tree after it is built. Tree buffers are LVT, which leak
# about a sixth of the SLVT ones that the tree had before and add about 20 ps to its latency at SS. BUFx24 and
# BUFx16f took no latency off the tree and raised its power by a tenth, so the sizes stop at BUFx12. The slew aim
# leaves room under the 60 ps that sign-off allows at the clock pins at TT.
$(replica): export CLOCK_PORT = clk_core
$(replica): export SRAM_CLOCK_PIN = clk
$(replica): export MIN_CLOCK_LAYER = M4
$(replica): export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
$(replica): export CTS_BUFFERS = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
$(replica): export CTS_MAX_SKEW = 30
$(replica): export CTS_MAX_SLEW = 60
# Spare flops hang on the functional leaves after the tree is built. A flop with no functional register of its
# clock within reach is first pulled toward one as far as the cells it serves allow, and keeps a leaf of its own
# where it still can't reach one, because a longer wire from a shared leaf breaks the clock slew limit (about
# 80 um gave 60 ps at TT). A gated leaf costs extra distance, each spare flop already on a leaf too, a leaf carries
# a few at most, and it gets the strongest buffer where the slew estimate at SS is over the limit. With LVT leaves
# a spare flop on a gated leaf was the latest sink, so a gated leaf costs more than an ungated one.
$(replica): export SPARE_LEAF_REACH = 70
$(replica): export SPARE_LEAF_PULL = 10
$(replica): export SPARE_PULL_MARGIN = 5
$(replica): export SPARE_LEAF_GATED_PENALTY = 60
$(replica): export SPARE_LEAF_PENALTY = 10
$(replica): export SPARE_LEAF_MOST = 4
$(replica): export SPARE_LEAF_SLEW = 55
$(replica): export SPARE_LEAF_BUFFER = BUFx12_ASAP7_75t_L
$(replica): export LEAF_WINDOW = 10

# Timing repair
$(replica): export SETUP_MARGIN = 10
$(replica): export HOLD_MARGIN = 10

# Routing
# Global routing keeps only 10% of the tracks in hand, because the SRAM nets in the channels between
# the hash ways need nearly all of theirs.
$(replica): export ROUTING_ADJUSTMENT = 0.1
$(replica): export FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
$(replica): export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Leakage recovery
# The margin leaves about 20 ps after the final extraction. The compare-select path around the hit registers keeps
# its cells for the B0 gate, and the scan enable's repeaters keep theirs, since case analysis hides their slew.
$(replica): export LEAKAGE_SETUP_MARGIN = 30
# A changed cell keeps the nets that it drives well under the kit's 320 ps slew limit, because the ECO round's
# repair of a slew miss adds a buffer.
$(replica): export LEAKAGE_MAX_SLEW = 250
$(replica): export LEAKAGE_KEEP_REGISTERS = u_select.hit_q*
$(replica): export LEAKAGE_HELD_PORTS = scan_en
# The replica keeps the flow's cells and takes one size step, which meets its leakage limit.
$(replica): export LEAKAGE_DONT_USE = $(DONT_USE)
$(replica): export LEAKAGE_DOWNSIZE_PASSES = 1

# ECO round
# Hold keeps 5 ps in hand, because hold inside a block read a few ps worse in flat timing.
$(replica): export ECO_SETUP_MARGIN = 0
$(replica): export ECO_HOLD_MARGIN = 5
$(replica): VIEW_SOURCE = 7_eco

# Stages that read the wire parasitics
$(addprefix $(BUILD)/lpm_replica/,2_floorplan.odb 3_1_global_place.odb 3_place.odb 4_cts.odb 5_route.odb 6_final.odb \
  6_1_power.odb 7_eco.odb views/views.done): flow/parasitics.tcl
