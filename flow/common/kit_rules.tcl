# KIT RULES BY QUERY
# Reads one value from the defaults of the kit's KLayout rule decks, the table that the kit's
# DRC decks themselves load, so a floorplan spacing follows the rule it is there for.
proc kit_rule {name} {
  set path [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech klayout tech drc rule_decks sg13g2_tech_default.json]
  if {![file readable $path]} { utl::error FLW 401 "kit rule table not found: $path" }
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp "\"$name\"\\s*:\\s*(\[0-9.\]+)" $text -> value]} {
    utl::error FLW 402 "kit rule $name not found in $path"
  }
  return $value
}
