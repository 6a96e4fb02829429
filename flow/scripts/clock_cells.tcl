# Clock pins of the top's tree cells

namespace eval clock_cells {
  # A of a buffer, CLK of a clock gate, "" for any other cell
  proc input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst findITerm CLK] }
    if {[string match BUF* $master] || [string match HB* $master]} { return [$inst findITerm A] }
    return ""
  }

  proc output {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm GCLK] }
    return [$inst findITerm Y]
  }
}
