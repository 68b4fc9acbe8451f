# Top setup

source flow/lib/flow.tcl

set design kinvara_lzc
set macro_masters {fakeram7_256x256 fakeram7_2048x39}
set block_views {build/lzc_lane/views/lzc_lane.lef build/lzc_lane/views/lzc_lane_@ROLE@.lib}
