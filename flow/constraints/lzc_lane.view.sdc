# lzc_lane constraints for its timing views

# Leave out the input drivers, which write_timing_model would count into every arc.
set ::lane_timing_view 1
source [file join [file dirname [info script]] lzc_lane.func.sdc]
set ::lane_timing_view 0
