# Top flow settings

top := $(BUILD)/elgafar_lpm/%
replica_views := $(BUILD)/lpm_replica/views

# Hand the top's settings to its stage scripts on their command line
# The settings are private to the top's targets, so that the replica stages that make builds on the top's behalf
# never see them, and make exports no private variable.
top_settings := $(shell sed -n 's/^\$$(top): private \([A-Z0-9_]*\) .*/\1/p' flow/elgafar_lpm/settings.mk)
$(top): private level_environment = $(foreach name,$(top_settings),$(name)='$($(name))')

# Design
$(top): private TOP = elgafar_lpm
$(top): private RTL_FILES = rtl/lpm_pkg.sv rtl/lpm_sync.sv rtl/lpm_reset_sync.sv rtl/lpm_clock_gate.sv \
  $(sort $(wildcard rtl/lpm_top_*.sv)) rtl/lpm_replica.sv rtl/elgafar_lpm.sv
$(top): private CLOCKS = clk_core pclk
$(top): private RESET = rst_core_n presetn
$(top): private SDC_FUNC = flow/sdc/elgafar_lpm_func.sdc
$(top): private SDC_SHIFT = flow/sdc/elgafar_lpm_shift.sdc
$(top): private SDC_FILES = flow/sdc/elgafar_lpm_ports.sdc flow/sdc/elgafar_lpm_crossings.sdc
$(top): private BLACKBOXES = lpm_replica
$(top): private MACRO_LEFS = $(replica_views)/lpm_replica.lef
$(top): private MACRO_LIBS = $(replica_views)/lpm_replica_SS.lib
$(top): private MACRO_LIBS_FF = $(replica_views)/lpm_replica_FF.lib

# Synthesis
# The push-while-full strobe and the STATUS select and strobe carry the B0 change and have no reader in A0.
$(top): private KEEP_NAMES = *push_while_full* *status_read_select* *status_write_strobe*

# Floorplan
# The die follows from the replica's outline: four columns with 10 um channels, two rows around a 24 um spine, and
# edge strips that hold the port buffers and the ready gates.
$(top): private CORE_MARGIN = 1.08
$(top): private REPLICA_CHANNEL = 10
$(top): private SPINE_HEIGHT = 24
$(top): private REPLICA_EDGE_X = 8.92
$(top): private REPLICA_EDGE_Y = 6.92
$(top): private MACRO_HALO = 1.08
$(top): private EDGE_PIN_LAYER = M5
$(top): private SIDE_PIN_LAYER = M4
$(top): private TAP_CELL = TAPCELL_ASAP7_75t_R
$(top): private TAP_DISTANCE = 25

# Power grid
# Each rail has a bump every 50 um, modelled as a 16 um source on its M9 strap. A replica draws 42.2 mW in its own
# sign-off run on the workload, which the placement stage's drop estimate takes for each copy.
$(top): private BUMP_PITCH = 50
$(top): private BUMP_SIZE = 16
$(top): private SUPPLY_VOLTS = 0.63
$(top): private REPLICA_POWER = 0.042

# Global placement, spares and chains
$(top): private PLACE_DENSITY = 0.45
$(top): private APB_BLOCK_WIDTH = 60
$(top): private SPARE_SHARE = 2
$(top): private SPARE_REACH = 25
# The spare share is sized on the routed cell area. Cell area grew 2.0 times from global placement to the routed R11
# (1,638 to 3,278 um2 without spares), most of it hold cells on pclk paths, and about 1.4 times to R12 (2,327 um2),
# whose hold repair left two thirds of them out.
$(top): private SPARE_AREA_GROWTH = 1.4
$(top): private SPARE_CELLS = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R AO22x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
$(top): private TIE_LOW = TIELOx1_ASAP7_75t_R
$(top): private SCAN_CHAINS = 4 clk_core 5 pclk
# Six reset synchronizers of three flops each stay off the chains.
$(top): private RESET_SYNCHRONIZERS = u_*_reset_core.* u_*_reset_pclk.*
$(top): private RESET_SYNCHRONIZER_FLOPS = 18
$(top): private PORT_BUFFER = BUFx4f_ASAP7_75t_L

# Repair and detailed placement
$(top): private MIN_ROUTING_LAYER = M2
$(top): private MAX_ROUTING_LAYER = M7

# Clock trees
# The trunk and the H-tree have an inverter at least every 120 um on M6 and M7. The top's flops hang on taps that
# are delayed by chains of small buffers to the replicas' flop latency. The chains are RVT, which leak a seventh of
# LVT, and scale from SS to FF a little unlike the replicas' LVT trees (the spread over all flops at FF rose from
# 41.8 to 42.9 ps). Leaf trees whose taps reach the target early enough, and the pclk tree, take RVT cells once they
# are built, at most LEAF_RVT_LATE ps past the target, where their clock pins see no slew over LEAF_RVT_SLEW at SS
# (sign-off holds them to 60 ps at TT, where slews are smaller).
$(top): private CLOCK_TREE_CELL = INVx13_ASAP7_75t_L
$(top): private CLOCK_TAP_CELL = BUFx12f_ASAP7_75t_L
$(top): private CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_R
$(top): private CLOCK_TRUNK_STEP = 120
$(top): private CLOCK_TRUNK_LAYERS = M6-M7
$(top): private CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
$(top): private CTS_CLUSTER_SIZE = 24
$(top): private CTS_CLUSTER_DIAMETER = 40
# Spare flops hang on the functional leaves after the leaf trees are built, as in the replica, and are pulled
# toward the registers first. The pclk spare flops stay off gated leaves, since the B0 status bit needs a
# free-running one. A group that a later stage adds steps its flop toward the leaf's registers too.
$(top): private SPARE_LEAF_REACH = 70
$(top): private SPARE_LEAF_PULL = 10
$(top): private SPARE_PULL_MARGIN = 5
$(top): private SPARE_LEAF_GATED_PENALTY = 1000
$(top): private SPARE_LEAF_PENALTY = 10
$(top): private SPARE_LEAF_MOST = 4
$(top): private SPARE_LEAF_SLEW = 55
$(top): private SPARE_LEAF_BUFFER = BUFx12f_ASAP7_75t_L
$(top): private LEAF_RVT_LATE = 0
$(top): private LEAF_RVT_SLEW = 70
$(top): private HOLD_MARGIN = 10
$(top): private HOLD_BUFFER_PERCENT = 80
# Hold repair after the tree uses the slowest hold cell alone: HB4xp67 gives about 37 ps at FF, so a pclk path's
# 300 ps takes eight of them.
$(top): private HOLD_BUFFER_CELLS = HB4xp67_ASAP7_75t_R

# Routing
# With a quarter of the tracks held back, the hold cells around the pclk registers left the global route 769 tracks
# over. With none held back it had no overflow, and the detailed router closed the spine.
$(top): private ROUTING_ADJUSTMENT = 0
$(top): private SETUP_MARGIN = 10
$(top): private SCAN_SLEW_MARGIN = 15
$(top): private FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L

# Leakage recovery
# The margin leaves about 20 ps after the sign-off command's extraction. The repeaters of the scan enable and the
# test mode keep their cells, since case analysis hides their slew.
$(top): private LEAKAGE_SETUP_MARGIN = 30
# A changed cell keeps the nets that it drives well under the kit's 320 ps slew limit, because the ECO round's
# repair of a slew miss adds a buffer.
$(top): private LEAKAGE_MAX_SLEW = 250
$(top): private LEAKAGE_HELD_PORTS = scan_en test_mode
# Paths that B0's change takes
$(top): private LEAKAGE_KEEP_INTO = u_apb.push_while_full u_apb.status_write_strobe u_apb.status_read_select prdata[16]
$(top): private LEAKAGE_KEEP_OUT_OF = pwdata[16]
# The stage may take the sizes below drive 1 (xp33 to xp67), which synthesis and repair leave out, and steps a cell
# down up to three sizes. Buffers with slack then take a delay cell, from the lowest leakage to the fastest: HB4xp67
# leaks 0.51 nW at SS and BUFx2 1.89 nW. The standard cells' leakage at SS is the specification's, at half of
# release 1.1's (runs/leakage_recovery.rst).
$(top): private LEAKAGE_DONT_USE = *x1p*_ASAP7* SDF* DFFHQx4*
$(top): private LEAKAGE_DOWNSIZE_PASSES = 3
$(top): private LEAKAGE_DELAY_CELLS = HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R

# ECO
# Each round times the sign-off command's own extraction of the routed layout, repairs what misses and routes the
# changed nets again. With those parasitics the two timers differed by at most 4 ps of setup on the ends within
# 200 ps of failing, which the setup margin covers.
$(top): private ECO_ROUNDS = 3
$(top): private ECO_SETUP_MARGIN = 10

# Final views
$(top): private RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Stage scripts that the shared rules don't name
$(BUILD)/elgafar_lpm/2_floorplan.odb: flow/elgafar_lpm/pdn.tcl
$(BUILD)/elgafar_lpm/3_1_global_place.odb: flow/elgafar_lpm/spare_groups.tcl
$(BUILD)/elgafar_lpm/3_place.odb: flow/elgafar_lpm/spare_groups.tcl flow/elgafar_lpm/hold_repair.tcl
$(BUILD)/elgafar_lpm/4_cts.odb: flow/elgafar_lpm/clock_report.tcl flow/elgafar_lpm/spare_groups.tcl flow/elgafar_lpm/hold_repair.tcl
$(BUILD)/elgafar_lpm/5_route.odb: flow/elgafar_lpm/spare_groups.tcl flow/elgafar_lpm/hold_repair.tcl
$(BUILD)/elgafar_lpm/6_final.odb: flow/elgafar_lpm/clock_report.tcl
$(BUILD)/elgafar_lpm/6_1_power.odb: flow/elgafar_lpm/clock_report.tcl
$(BUILD)/elgafar_lpm/7_eco.odb: flow/elgafar_lpm/clock_report.tcl flow/elgafar_lpm/spare_groups.tcl
$(addprefix $(BUILD)/elgafar_lpm/,2_floorplan.odb 3_1_global_place.odb 3_place.odb 4_cts.odb 5_route.odb 6_final.odb \
  6_1_power.odb): \
  flow/parasitics.tcl

# Floorplan and scan checks
$(top): private REPLICAS = u_replica*
$(top): private MACRO_HALO_X = $(MACRO_HALO)
$(top): private MACRO_HALO_Y = $(MACRO_HALO)
$(top): private PIN_LAYERS = M4 M5
$(top): private NORTH_PINS = key0_* key1_* key2_* key3_* result0_* result1_* result2_* result3_*
$(top): private SOUTH_PINS = key4_* key5_* key6_* key7_* result4_* result5_* result6_* result7_* clk_core rst_core_n
$(top): private WEST_PINS = pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr irq
$(top): private EAST_PINS = scan_* test_mode
$(top): private MAX_SUPPLY_LAYER = M9
# The groups reach every row of the top's thin strips and channels, which takes about 130 groups whatever the cell
# area, so at placement they take 4.5% of the cell area or more.
$(top): private SPARE_EXCESS = 4.0
