# Top ECO, third round

# The second round's reroute of the top of 76ae4b9 left 8 pins over the slew
# limit at SS (up to 450 ps on the scan enable of two return clock gates), which
# only its extraction shows
set eco_from eco2
set eco_stage eco3
source flow/kinvara_lzc/eco.tcl
