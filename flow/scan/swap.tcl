# Scan flop swap

# ASAP7's scan_replace crashes, so each DFFHQN is replaced by its SDFH twin
# here. Both have QN only, so the function is unchanged and chains invert.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Collect the flops first, since the loop replaces instances
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^DFFHQNx[1-3]_ASAP7_75t_(L|R|SL)$} $name]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    error "$name at [$inst getName] has no scan twin"
  }
}

# Replace each flop under its own name
foreach inst $flops {
  regexp {^DFFHQN(x[1-3]_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> suffix
  set twin [$db findMaster SDFH$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
}
puts "scan swap: [llength $flops] flops"
