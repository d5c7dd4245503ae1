# plain flop and its scan twin, with the same outputs and reset
set scan_masters {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# The netlist keeps the escapes of bracketed names and a list of patterns loses its own, so a pattern meets the name
# without escapes and its brackets stand for themselves, as in a bus index.
proc scan_name_matches {pattern name} {
  string match [string map {[ \\[ ] \\]} $pattern] [string map {\\ {}} $name]
}
