# ============================================================================
# header_buffers.tcl : the buffers on a slice's header nets
# ============================================================================
# The unfixed, ungrouped buffers between the header ports and a slice's
# header pins, found from a net at the slice pin. A net that reaches any
# other cell is not a header net and yields none.
proc header_buffers {net seen} {
  upvar $seen visited
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF.*|sbfd_slice)$} [[[$iterm getInst] getMaster] getName]]} { return {} }
  }
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[info exists visited($name)] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set visited($name) 1
    if {![$inst isDoNotTouch] && [$inst getGroup] eq "NULL"} { lappend found $inst }
    foreach pin {A Y} {
      set next [[$inst findITerm $pin] getNet]
      if {$next ne "NULL" && $next ne $net} { lappend found {*}[header_buffers $next visited] }
    }
  }
  return $found
}
