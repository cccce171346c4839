# Shard settings by stage

set PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7
set LIB_DIR $PLATFORM_DIR/lib/NLDM

# Libraries
# RVT comes first, so the flops, ties and clock buffers are RVT. The SRAM's
# view is read last because the first file sets the units (ps, fF).
set LIB_FILES [list \
    $LIB_DIR/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
    $LIB_DIR/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $LIB_DIR/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
    $LIB_DIR/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $LIB_DIR/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
    $LIB_DIR/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $LIB_DIR/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $LIB_DIR/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $LIB_DIR/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $LIB_DIR/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz]
set ADDITIONAL_LIBS [list $LIB_DIR/fakeram_256x128.lib]
set TECH_LEF $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set SC_LEF [list \
    $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set ADDITIONAL_LEFS [list $PLATFORM_DIR/lef/fakeram_256x128.lef]

# Cells kept out of the netlist
# DFFHQx4 has no scan twin. The AOI and OAI cells of more than four inputs
# are banned by the next kit update, as is every smallest-drive SLVT cell
# (SLVT_SMALLEST_CELLS, kept barred once SLVT is admitted on late paths).
set DONT_USE_CELLS {
    DFFHQx4_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    AOI221x1_ASAP7_75t_* AOI221xp5_ASAP7_75t_* AOI222xp33_ASAP7_75t_*
    AOI311xp33_ASAP7_75t_* AOI321xp33_ASAP7_75t_* AOI322xp5_ASAP7_75t_*
    AOI32xp33_ASAP7_75t_* AOI331xp33_ASAP7_75t_* AOI332xp33_ASAP7_75t_*
    AOI333xp33_ASAP7_75t_* AOI33xp33_ASAP7_75t_*
    OAI221xp5_ASAP7_75t_* OAI222xp33_ASAP7_75t_* OAI311xp33_ASAP7_75t_*
    OAI321xp33_ASAP7_75t_* OAI322xp33_ASAP7_75t_* OAI32xp33_ASAP7_75t_*
    OAI331xp33_ASAP7_75t_* OAI332xp33_ASAP7_75t_* OAI333xp33_ASAP7_75t_*
    OAI33xp33_ASAP7_75t_*
    A2O1A1O1Ixp25_ASAP7_75t_*
    *_ASAP7_75t_SL
}
set SLVT_SMALLEST_CELLS {
    A2O1A1Ixp33_ASAP7_75t_SL A2O1A1O1Ixp25_ASAP7_75t_SL AND2x2_ASAP7_75t_SL AND3x1_ASAP7_75t_SL
    AND4x1_ASAP7_75t_SL AND5x1_ASAP7_75t_SL AO211x2_ASAP7_75t_SL AO21x1_ASAP7_75t_SL
    AO221x1_ASAP7_75t_SL AO222x2_ASAP7_75t_SL AO22x1_ASAP7_75t_SL AO31x2_ASAP7_75t_SL
    AO322x2_ASAP7_75t_SL AO32x1_ASAP7_75t_SL AO331x1_ASAP7_75t_SL AO332x1_ASAP7_75t_SL
    AO333x1_ASAP7_75t_SL AO33x2_ASAP7_75t_SL AOI211xp5_ASAP7_75t_SL AOI21xp33_ASAP7_75t_SL
    AOI221xp5_ASAP7_75t_SL AOI222xp33_ASAP7_75t_SL AOI22xp33_ASAP7_75t_SL AOI311xp33_ASAP7_75t_SL
    AOI31xp33_ASAP7_75t_SL AOI321xp33_ASAP7_75t_SL AOI322xp5_ASAP7_75t_SL AOI32xp33_ASAP7_75t_SL
    AOI331xp33_ASAP7_75t_SL AOI332xp33_ASAP7_75t_SL AOI333xp33_ASAP7_75t_SL AOI33xp33_ASAP7_75t_SL
    BUFx2_ASAP7_75t_SL CKINVDCx5p33_ASAP7_75t_SL DFFASRHQNx1_ASAP7_75t_SL DFFHQNx1_ASAP7_75t_SL
    DFFHQx4_ASAP7_75t_SL DFFLQNx1_ASAP7_75t_SL DFFLQx4_ASAP7_75t_SL DHLx1_ASAP7_75t_SL
    DLLx1_ASAP7_75t_SL FAx1_ASAP7_75t_SL HAxp5_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL
    HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL ICGx1_ASAP7_75t_SL
    INVxp33_ASAP7_75t_SL MAJIxp5_ASAP7_75t_SL MAJx2_ASAP7_75t_SL NAND2xp33_ASAP7_75t_SL
    NAND3xp33_ASAP7_75t_SL NAND4xp25_ASAP7_75t_SL NAND5xp2_ASAP7_75t_SL NOR2xp33_ASAP7_75t_SL
    NOR3xp33_ASAP7_75t_SL NOR4xp25_ASAP7_75t_SL NOR5xp2_ASAP7_75t_SL O2A1O1Ixp33_ASAP7_75t_SL
    OA211x2_ASAP7_75t_SL OA21x2_ASAP7_75t_SL OA221x2_ASAP7_75t_SL OA222x2_ASAP7_75t_SL
    OA22x2_ASAP7_75t_SL OA31x2_ASAP7_75t_SL OA331x1_ASAP7_75t_SL OA332x1_ASAP7_75t_SL
    OA333x1_ASAP7_75t_SL OA33x2_ASAP7_75t_SL OAI211xp5_ASAP7_75t_SL OAI21xp33_ASAP7_75t_SL
    OAI221xp5_ASAP7_75t_SL OAI222xp33_ASAP7_75t_SL OAI22xp33_ASAP7_75t_SL OAI311xp33_ASAP7_75t_SL
    OAI31xp33_ASAP7_75t_SL OAI321xp33_ASAP7_75t_SL OAI322xp33_ASAP7_75t_SL OAI32xp33_ASAP7_75t_SL
    OAI331xp33_ASAP7_75t_SL OAI332xp33_ASAP7_75t_SL OAI333xp33_ASAP7_75t_SL OAI33xp33_ASAP7_75t_SL
    OR2x2_ASAP7_75t_SL OR3x1_ASAP7_75t_SL OR4x1_ASAP7_75t_SL OR5x1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    SDFLx1_ASAP7_75t_SL TIEHIx1_ASAP7_75t_SL TIELOx1_ASAP7_75t_SL XNOR2xp5_ASAP7_75t_SL
    XOR2xp5_ASAP7_75t_SL
}

# Floorplan
# The utilization target holds for the routed shard. From the scan swap
# to routing the standard-cell area grows by chain buffers, the scan
# enable tree, setup repair, the clock tree and hold cells: from 5,210 to
# 6,137 um2 (18%) in run shard-r4, which left the core at 52.7% with a
# growth of 12% allowed. The outline allows 19%.
set PLACE_SITE asap7sc7p5t
set CORE_UTILIZATION 52
set PLACE_CELL_GROWTH 19
set CORE_ASPECT_RATIO 2.2
set CORE_MARGIN 1.08
set MACRO_HALO 2.0
set MACRO_CHANNEL 19.0
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25
set MAX_TAP_REACH 30

# Pins
set IO_PLACER_V {M3 M5}
set IO_PIN_LENGTH 0.20

# Routing
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6

# Power grid
set PDN_RAIL_WIDTH 0.018
set PDN_M5_WIDTH 0.12
set PDN_M5_PITCH 5.4
set PDN_M5_OFFSET 0.30
set PDN_SRAM_M5_OFFSET 2.0
set PDN_M6_WIDTH 0.288
set PDN_M6_PITCH 5.4
set PDN_M6_OFFSET 0.513
set PDN_SUPPLY_V 0.7
set PDN_MACRO_POWER_W 0.004

# Scan
# A chain that passes from one clock tree to the other gets a lockup
# latch there, of the flops' RVT flavour.
set SCAN_CHAINS 4
set SCAN_SWAP {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set SCAN_LOCKUP_LATCH DLLx1_ASAP7_75t_R

# Placement
set PLACE_DENSITY 0.62
set KEEP_RESIZE_BELOW_OVERFLOW 0

# Corners
# Repair after the clock tree times SS and FF together, and the views are
# written at SS, TT and FF. The SRAM has a typical view only, which every
# corner reads.
set FAST_LIB_FILES [string map {_SS_ _FF_} $LIB_FILES]
set TYPICAL_LIB_FILES [string map {_SS_ _TT_} $LIB_FILES]
set CORNER_LIBS [dict create \
    slow [concat $LIB_FILES $ADDITIONAL_LIBS] \
    typical [concat $TYPICAL_LIB_FILES $ADDITIONAL_LIBS] \
    fast [concat $FAST_LIB_FILES $ADDITIONAL_LIBS]]
set CORNER_TAGS {slow SS typical TT fast FF}

# Modes
# Repair and the stage reports time both modes at SS and FF. Shift mode
# brings the hold checks between the two clock trees and along the chains.
set MODE_SDC [dict create \
    func constraints/syn_shard.func.sdc \
    shift constraints/syn_shard.shift_repair.sdc]

# Clock tree
# The platform estimates clock wires at the average of all layers, about
# 51 ohm/um. The tree is routed on M5 and above, which has 19, so the
# estimates take M5.
set CTS_WIRE_LAYER M5

# The tree is built from LVT buffers. With the RVT ones that the builder
# picks by default it took nine levels and 370 ps of insertion at SS, and
# the late and early derates on that latency cost 3,400 hold buffers and
# the 30 ps setup margin. LVT gave 260 ps.
set CTS_BUFFERS {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set CTS_ROOT_BUFFER BUFx24_ASAP7_75t_L
# The builder only takes the tree down to the region buffers, and at 20 ps
# it gave the same spread at the registers, 4 ps later on average.
set CTS_MAX_SKEW 40
set CTS_ROUTING_LAYERS M4-M6

# Leaves of the clk tree are clock gates, or leaf buffers for the ungated
# registers, each beside a group of at most CTS_GATE_GROUP registers. A
# gate with more registers is copied, and the copies keep their size.
# Groups of 24 with ICGx5, which sizing took to ICGx8DC, gave 203.7 ps
# but 1.7% more cell area than release 1.0 (run shard-t3). Groups of 16
# with ICGx4 gave 1,845 hold cells against 2,583 with ICGx5 in groups of
# 24 (runs shard-s8 and shard-s5).
set CTS_GATE_GROUP 16
set CTS_GATE_CELL ICGx4_ASAP7_75t_L
set CTS_LEAF_BUFFER BUFx12f_ASAP7_75t_L

# Each region buffer drives this many neighbouring leaves. At the tree,
# regions of 6, 10, 12 and 16 leaves clocked the registers at 217.5,
# 207.6, 216.0 and 221.6 ps on average at SS, against 209.2 with 8 (run
# shard-t3). BUFx16f took 208.3 ps and 1,753 hold cells, against 216.1 ps
# and 1,845 with BUFx24 (runs shard-s10 and shard-s8).
set CTS_REGION_SIZE 8
set CTS_REGION_BUFFER BUFx16f_ASAP7_75t_L

# ring_clk is delayed by whole buffers until its registers are within this
# much of the clk registers' mean at SS (ps).
set CTS_RING_DELAY_BUFFER BUFx2_ASAP7_75t_R
set CTS_RING_TOLERANCE 8

# The SRAM clock pin loads 25 fF, more than the tree's small leaf cells
# drive, so each SRAM gets a buffer of its own. BUFx6f at the end of a
# long wire took 87 ps and clocked the upper SRAMs 75 ps after the
# registers (run shard-r8), so the buffer is larger and a long branch gets
# one every CTS_SRAM_REACH um.
set CTS_SRAM_BUFFER BUFx12f_ASAP7_75t_L
set CTS_SRAM_REACH 60

# The SRAMs are clocked this much before the registers' mean at SS (ps).
# Their inputs then need fewer hold cells, and the read path gains, while
# the paths into the SRAMs keep more than 300 ps of setup slack (run
# shard-r9).
set CTS_SRAM_SKEW 60

# Port buffers
# The smallest buffer that the router would pick is the hold cell HB1xp67,
# which is far too slow for a port, so the ports get the platform's
# smallest plain buffer and repair sizes it.
set PORT_BUFFER BUFx2_ASAP7_75t_R

# Timing repair after the tree (ps)
# Sign-off must keep the 30 ps of setup that the kit update needs. Repair
# aims 10 ps higher, for the difference between its estimates and the
# extracted layout (10 to 15 ps in runs shard-r8 and shard-r9). Run
# shard-r9 then read +64.7 ps at sign-off.
# Hold lost 9 ps from the repair target to sign-off in shard-r8 (20 ps
# aimed, +11.1 ps read). Flat timing at the top needs 4 to 6 ps inside a
# block, and the skew between the two clock pins in shift mode is in the
# shift constraints, so hold is repaired to 15 ps.
set SETUP_MARGIN 40
set HOLD_MARGIN 15

# Global routing
# The platform's cut of 0.25 left two gcell edges over capacity at the pin
# edge of table way 1 after repair. With 0.2 none are left.
set GRT_LAYER_ADJUSTMENT 0.2

# Edges left one track over the cut capacity, with the real tracks free
# beneath (the router says so), are taken to detailed routing up to this
# count.
set GRT_MARKER_LIMIT 10

# Fill
# Largest first, in both flavours of the rows. Decap cells are placed
# before detailed routing, because decaps added to a routed layout can
# break spacing to the wires.
set FILL_CELLS {}
foreach flavour {R L} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend FILL_CELLS ${cell}_ASAP7_75t_$flavour
    }
}
