# Synthesis of the next lane

# Map the logic with the arrival of the SRAM outputs
# ABC takes every input of its netlist as arriving at the clock edge, where STA has the SRAM outputs some 240 ps
# later, so it recovers area on paths from the SRAMs that then miss. This abc stands in for the pass in synth.tcl,
# whose yosys -import keeps a command that already exists, so synth.tcl runs unchanged for the signed-off lane.
# The pass names ABC's inputs only as it writes them, so the netlist is extracted once to learn the names of the
# SRAM outputs, and then mapped from a copy that carries their arrival.
proc abc {args} {
  set arrival $::env(SYNTH_MACRO_ARRIVAL_PS)
  set script_at [expr {[lsearch -exact $args -script] + 1}]
  if {$script_at == 0} {
    error "abc: no -script among $args"
  }

  # Name the SRAM outputs
  set macro_outputs {}
  foreach macro $::env(SYNTH_MACROS) {
    foreach wire [split [tee -q -s result.string select -list t:$macro %co1 w:* %i] "\n"] {
      if {$wire ne ""} {
        lappend macro_outputs [lindex [split $wire /] end]
      }
    }
  }
  if {[llength $macro_outputs] == 0} {
    error "abc: no SRAM output found"
  }

  # Run ABC in the output folder, where the pass keeps its netlists
  set options {}
  foreach option $args {
    lappend options [expr {[file exists $option] ? [file normalize $option] : $option}]
  }
  set script [lindex $options $script_at]
  set here [pwd]
  cd $::env(SYNTH_OUT)
  try {
    # Extract the netlist with a quick mapping and read ABC's names of the SRAM outputs
    yosys design -save unmapped
    set probe_log [tee -q -s result.string abc -nocleanup -showtmp {*}[lreplace $options $script_at $script_at +strash\;map]]
    if {![regexp {to `([^']*)/input.blif'} $probe_log -> probe_dir]} {
      error "abc: no netlist folder in the log of the extraction"
    }
    set stream [open $probe_dir/input.blif]
    set netlist [read $stream]
    close $stream
    set arrivals {}
    foreach line [split $netlist "\n"] {
      if {[regexp {^# (ys__n\d+)\s+\\(\S+)} $line -> name wire] && [lsearch -exact $macro_outputs $wire] >= 0} {
        append arrivals ".input_arrival $name $arrival $arrival\n"
      }
    }
    if {$arrivals eq ""} {
      error "abc: none of the [llength $macro_outputs] SRAM output nets is an input of the netlist"
    }
    puts "synth: [llength [split [string trim $arrivals] "\n"]] SRAM output bits arrive at $arrival ps in ABC's view"
    set stream [open $probe_dir/timed.blif w]
    puts -nonewline $stream [regsub {(\n\.outputs[^\n]*(\\\n[^\n]*)*\n)} $netlist "\\1$arrivals"]
    close $stream

    # Map from the copy with the arrival, through the old BLIF reader, which alone reads it
    # The result is written and read back through the new reader, which leaves the arrival out, because ABC would
    # otherwise write it into the netlist that yosys reads, and yosys takes it for a syntax error.
    set stream [open $probe_dir/timed.script w]
    puts $stream "read_blif -n [file normalize $probe_dir/timed.blif]"
    set source [open $script]
    puts -nonewline $stream [read $source]
    close $source
    puts $stream "write_blif [file normalize $probe_dir/sized.blif]"
    puts $stream "read_blif [file normalize $probe_dir/sized.blif]"
    close $stream
    yosys design -load unmapped
    set map_log [tee -s result.string abc -nocleanup -showtmp \
      {*}[lreplace $options $script_at $script_at [file normalize $probe_dir/timed.script]]]
    if {![regexp {to `([^']*)/input.blif'} $map_log -> map_dir]} {
      error "abc: no netlist folder in the log of the mapping"
    }

    # Check that the mapping extracted the same netlist as the probe
    set stream [open $map_dir/input.blif]
    set mapped [read $stream]
    close $stream
    if {$mapped ne $netlist} {
      error "abc: the mapped netlist differs from the one whose names were read ($probe_dir, $map_dir)"
    }
    file delete -force $probe_dir $map_dir
  } finally {
    cd $here
  }
}

source [file dirname [info script]]/synth.tcl
