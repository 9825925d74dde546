# ============================================================================
# port_buffers.tcl : one buffer at each switching port
# ============================================================================
# Header buffers stand in the edge strips in line with their pins, the
# others just inside the band. Detailed placement then legalizes them,
# the header buffers inside the strips' group, and dont_touch keeps every
# later step off them.

set block  [ord::get_db_block]
set micron [$block getDefUnits]
set die    [$block getDieArea]
set die_w  [expr {[$die xMax] / double($micron)}]
set die_h  [expr {[$die yMax] / double($micron)}]
set strip  $::env(TOP_STRIP_WIDTH)

set strips [$block findGroup strips]

set buffers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || $name eq "core_clk"} continue
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue

  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  set x [expr {min(max($x, $strip / 2), $die_w - $strip / 2)}]
  set y [expr {min($y, $die_h - 1.0)}]

  # Each slice header input carries 20 fF, on which the plain port
  # buffer took 72 ps of the 30 ps that the slice's budget leaves. The
  # AXI and time-of-day clocks drive their trees from their port buffers.
  if {[string match p*_hdr_in_* $name]} {
    set cell $::env(TOP_HEADER_BUFFER)
  } elseif {$name in {axi_clk tod_clk}} {
    set cell $::env(TOP_TRUNK_BUFFER)
  } else {
    set cell $::env(TOP_PORT_BUFFER)
  }

  regsub -all {[][]} $name _ stem
  set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -location [list $x $y] \
    -buffer_name port_$stem -net_name port_$stem]
  set inst [$block findInst [get_full_name $buffer]]
  if {[string match p*_hdr_* $name]} {
    $strips addInst $inst
  }
  lappend buffers [$inst getName]
}

set_dont_touch [get_cells $buffers]
puts "Port buffers: [llength $buffers] inserted"
