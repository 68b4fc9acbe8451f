# Lane setup

source flow/lib/flow.tcl

set design lzc_lane
set macro_masters {fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32 fakeram7_64x28}
set block_views {}
