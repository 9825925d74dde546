# ============================================================================
# scan_swap.tcl : band flops to scan flops
# ============================================================================
# Every rising-edge flop of the band becomes the SDFH of the same drive
# and Vt, under the same name. Both have QN only, so the functional pins
# carry over by name. SE goes to scan_en now, and SI is wired when the
# chains are stitched by location. swapMaster refuses masters with more
# pins, so each flop is made anew. The reset synchronizers' first two
# stages have asynchronous clears, which no scan flop has, so they stay
# plain and are listed.

set db    [ord::get_db]
set block [ord::get_db_block]

set port        [$block findBTerm scan_en]
set scan_enable [$port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $port connect $scan_enable
}

set swapped 0
set plain   {}

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set flop [$inst getName]
    set pins [dict create]
    foreach pin {CLK D QN} {
      dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $flop]
    dict for {pin net} $pins {
      if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|ASYNC_DFF|SDFL)} $name]} {
    lappend plain "[$inst getName] ($name)"
  }
}

puts "Scan swap: $swapped flops to SDFH"
foreach entry $plain {
  puts "Scan swap: left plain $entry"
}
