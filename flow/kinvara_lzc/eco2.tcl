# Top ECO, second round

# The first round's local reroute lengthens some nets, and only its extraction
# shows the slews and slack that follow
set eco_from eco
set eco_stage eco2
source flow/kinvara_lzc/eco.tcl
