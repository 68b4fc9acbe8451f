# Synthesis of one level

yosys -import

set top $::env(DESIGN)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set vt_list $::env(SYNTH_VT)
set vt_tag [string map {VT ""} [lindex $vt_list 0]]
file mkdir $out/lib

# Unpack the SS Liberty of each threshold; the first one gives the flops
puts "synth $top: reading SS Liberty for $vt_list"
set cell_libs {}
set flop_libs {}
foreach vt $vt_list {
  foreach packed [glob -directory $platform/lib/NLDM asap7sc7p5t_*_${vt}_SS_nldm_2*] {
    set unpacked $out/lib/[file tail [string map {.gz ""} $packed]]
    exec gzip -dcf $packed > $unpacked
    lappend cell_libs $unpacked
    if {$vt eq [lindex $vt_list 0] && [string match *_SEQ_* $unpacked]} {
      lappend flop_libs $unpacked
    }
  }
}
set macro_libs {}
foreach macro $::env(SYNTH_MACROS) {
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}
lappend macro_libs {*}$::env(SYNTH_BLOCK_LIBS)
set liberty_args {}
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
  lappend liberty_args -liberty $lib
}

# Bar the platform's weak sizes, the scan and gating cells that are placed on
# purpose, and every flop without a scan twin. DFFHQN maps one for one onto
# SDFH, since both have QN only.
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*} {
  lappend dont_use_args -dont_use $pattern
}

# Read the RTL
puts "synth $top: reading [llength $::env(SYNTH_RTL)] RTL files"
set slang_args [list --top $top --threads $::env(SYNTH_THREADS) --ignore-assertions]
foreach block $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $block
}
if {!$::env(SYNTH_FLATTEN)} {
  lappend slang_args --keep-hierarchy
}
foreach parameter [expr {[info exists ::env(SYNTH_PARAMS)] ? $::env(SYNTH_PARAMS) : {}}] {
  lappend slang_args -G $parameter
}
read_slang {*}$slang_args {*}$::env(SYNTH_RTL)
setattr -unset init
hierarchy -check -top $top

# Map arrays to registers before any pass can merge or widen their words, so
# that each flop keeps the name of its RTL bit (array[word][bit]); the RTL
# comparison at sign-off pairs registers by name
yosys proc
memory_collect
memory_map
opt_clean

# Optimise generic logic
puts "synth $top: generic synthesis"
# State machines keep the RTL's encoding (-nofsm), so that their state
# registers keep their names and widths
if {$::env(SYNTH_FLATTEN)} {
  synth -top $top -flatten -nofsm -run :fine
} else {
  synth -top $top -nofsm -run :fine
}
synth -top $top -run fine: -noabc
chformal -remove
delete t:\$print
opt -purge

# Name each flop after the register bit it holds
splitnets
yosys rename -wire t:*DFF*

# Map flops
puts "synth $top: mapping flops"
set flop_args {}
foreach lib $flop_libs {
  lappend flop_args -liberty $lib
}
dfflibmap {*}$flop_args {*}$dont_use_args
opt
setundef -zero

# Map logic for the SS corner
puts "synth $top: mapping logic for $::env(SYNTH_PERIOD_PS) ps"
# ABC keeps only the fastest of cells with equal area, so the flop outputs are
# driven by the last threshold's buffer. Without a known driver it buffers none
# of them, which left nets of 380 loads.
set fast_tag [string map {VT ""} [lindex $vt_list end]]
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$fast_tag"
puts $constraints "set_load 3.9"
close $constraints
abc -D $::env(SYNTH_PERIOD_PS) -script $::env(SYNTH_ABC_SCRIPT) -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args

# Tie constants and buffer feedthroughs
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt_tag H -locell TIELOx1_ASAP7_75t_$vt_tag L
insbuf -buf BUFx2_ASAP7_75t_$vt_tag A Y
check -assert -mapped

# Drop the parameters of hardened block instances, which the block's views don't have
foreach block $::env(SYNTH_BLACKBOXES) {
  set names {}
  foreach {line name} [regexp -all -inline {parameter[^\\\n]*\\(\S+)} [tee -q -s result.string dump t:$block]] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$block
  }
}

# Write the netlist and reports
puts "synth $top: writing $out/synth.v"
tee -q -o $out/check.txt check
tee -q -o $out/stat.txt stat {*}$liberty_args
write_verilog -noexpr -nohex -nodec -noattr $out/synth.v.partial
file rename -force $out/synth.v.partial $out/synth.v
source [file dirname [info script]]/report.tcl
