# Cluster stage setup

set build $::env(CLUSTER_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the corners, the slow one unless named
# Repair stages load slow and fast together, so that setup is repaired at the
# slow corner and hold at the fast one. Views load one corner a session.
set corners [expr {[info exists ::env(CLUSTER_CORNER)] ? $::env(CLUSTER_CORNER) : "slow"}]
set corner [lindex $corners 0]
source $platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach name $corners {
  foreach lib $::env(CLUSTER_[string toupper $name]_LIBS) {
    read_liberty -corner $name $lib
  }
}

# Read the database of the stage before
read_db $build/$previous.odb

# Bar the cells that synthesis may not use
# The weakest cells (x1p, xp) slow repair, and DFFHQx4 has no scan twin.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}]

# Power straps
# Pin placement keeps X-net pins on M5 and M6 between these straps, so the
# floorplan and the grid share them. Offsets count from the core's corner.
set strap_pitch 5.4
set strap(M5) {width 0.12 spacing 0.072 offset 2.4}
set strap(M6) {width 0.288 spacing 0.096 offset 2.4}

# Find the private memories
proc memories {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}
