# Kit and macro set-up

# Stage conventions
#
# make runs one stage script per session, from the root of the checkout, as
# flow/LEVEL/STAGE.tcl up to placement and flow/common/STAGE.tcl after it,
# with these environment variables:
#
#   LEVEL        cnr_engine or cnr_top, also the name of the top module
#   BUILD_DIR    build/LEVEL, where every output of the level goes
#   SDC_FILE     constraints/LEVEL.sdc
#   THREADS      thread count, 8 at most
#   CORNERS      corners to load, "slow" unless a stage asks for "slow fast"
#                (cts, route, eco) or a view for "typ" or "fast" alone
#   MACRO_LEFS   LEF of every macro of the level (SRAMs, engine abstract)
#   MACRO_LIBS_SLOW, MACRO_LIBS_TYP, MACRO_LIBS_FAST   Liberty of those macros
#                at each corner
#
# Each stage reads the database of the one before and writes its own:
#
#   synthesis   RTL, SDC            -> BUILD_DIR/synth.v
#   floorplan   synth.v             -> BUILD_DIR/floorplan.odb
#   pdn         floorplan.odb       -> BUILD_DIR/pdn.odb
#   place       pdn.odb             -> BUILD_DIR/place.odb, place.def
#   cts         place.odb           -> BUILD_DIR/cts.odb
#   route       cts.odb             -> BUILD_DIR/route.odb, route.def, route.spef
#   eco         route.odb           -> BUILD_DIR/eco.odb, eco.def, eco.spef
#   gds         eco.def             -> BUILD_DIR/final.gds (KLayout, flow/common/gds.py)
#   parasitics  eco.odb             -> BUILD_DIR/parasitics/LEVEL_slow.spef, LEVEL_typ.spef,
#                                      LEVEL_fast.spef
#   views       eco.odb, parasitics -> BUILD_DIR/views/LEVEL.lef, LEVEL_slow.lib, LEVEL_typ.lib,
#                                      LEVEL_fast.lib
#   netlist     STAGE.odb           -> BUILD_DIR/STAGE.v, STAGE_functional.v (no scan outputs)
#
# STAGE names the last stage that a script exists for, and that stage's
# netlist is the one proved equal to the RTL.
#
# Reports go to BUILD_DIR/reports and logs to BUILD_DIR/logs. The stages
# after placement print one line of figures each (setup and hold slack at
# every corner, overflow, router violations, area), which begins with
# "figures" and is kept in reports/STAGE_figures.rpt. A stage that
# continues from a database calls read_db before it sources this file, which
# then reads no LEF. make reruns a stage when the content of its inputs
# (scripts, settings, constraints, the database before it) changes.

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $build/reports

# Set the thread count
set_thread_count $::env(THREADS)

# Read the technology, cells and macros
# The technology and cell LEF come from the flow's platform rather than the kit,
# because sign-off reads the platform's via rules and cannot read a DEF whose
# vias were named after the kit's.
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
if {[[ord::get_db] getTech] eq "NULL"} {
    read_lef $platform_lef/sg13g2_tech.lef
    read_lef $platform_lef/sg13g2_stdcell.lef
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}

# Read the Liberty of each corner
set corners slow
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
set cell_libs [dict create \
    slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    typ $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set libs [list [dict get $cell_libs $corner]]
    lappend libs {*}$::env(MACRO_LIBS_[string toupper $corner])
    foreach lib $libs {
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $lib
        } else {
            read_liberty $lib
        }
    }
}

# Bar cells that repair must never choose
# The plain clock gate has no scan enable, and the bus holder and three-state
# cells have no place in a design with one driver per net.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*}

# Estimate wires from the kit's layer figures
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal3 Metal4}

# Cells and rules for routing
# Filling leaves out the decap cells, whose Metal1 breaks M1.b next to
# routed wires.
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
