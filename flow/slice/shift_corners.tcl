# Slice timing corners for the shift mode

# Read the slow and the fast corner as corners.tcl does
# In shift, scan_en holds every clock gate's SE at 1, and OpenSTA then
# passes no edge through the gate's conditional CLK to GCLK arcs, so the
# registers behind the gates lose their clock. Each corner therefore reads a
# run-time copy of the sequential view whose gate arcs have no condition.
# The copies go to the build folder.
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
  foreach vt {L R} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set view [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$date.lib*]
      if {$group eq "SEQ"} {
        set file [open $view]
        set text [read $file]
        close $file
        set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
        if {$count == 0} { error "no clock gate condition in $view" }
        set view $::env(SLICE_BUILD)/[file tail $view]
        set file [open $view w]
        puts -nonewline $file $text
        close $file
      }
      read_liberty -corner $corner $view
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $::env(CLUSTER_[string toupper $corner]_LIB)
}
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL*}]
