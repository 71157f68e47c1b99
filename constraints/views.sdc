# The timing views are written and checked with the constraints of their mode, read from
# func.sdc or shift.sdc (VIEW_MODE, func when unset) so that no budget or exception is
# copied. Two kinds of line are left out. The port drivers go, because the timing model
# counts the clock port's driver into every arc. A bound that ignores clock latency goes as
# well, because a view can't hold it, so the straps are timed as ordinary inputs of the
# clock here.
set view_mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set mode_file [open [file join [file dirname [info script]] $view_mode.sdc]]
set mode_constraints [read $mode_file]
close $mode_file
set mode_constraints [regsub -all -line {^\s*set_driving_cell\s.*$} $mode_constraints {}]
set mode_constraints [regsub -all -line {^\s*set_max_delay\s.*-ignore_clock_latency.*$} $mode_constraints {}]
eval $mode_constraints
