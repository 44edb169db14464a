# Kinds of cell and their pins, for the top's hook scripts

namespace eval cells {}

proc cells::is_buffer { inst } {
  set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
  return [expr { $cell ne "" && [get_property $cell is_buffer] }]
}

proc cells::is_repeater { inst } {
  set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
  return [expr { $cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter]) }]
}

proc cells::input_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
}
