# Bad input for scan_shift: the second flop of chain 3 is bypassed, so the
# chain is one flop shorter than the flow reported.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return [next_scan_input [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  error "skip_flop: no scan input on [$net getName]"
}

set head [[$block findBTerm "scan_in\[3\]"] getNet]
set first [next_scan_input $head]
set second [next_scan_input [[[$first getInst] findITerm QN] getNet]]
set third [next_scan_input [[[$second getInst] findITerm QN] getNet]]
set bypass [$second getNet]
$third disconnect
$third connect $bypass
puts "skip_flop: [[$third getInst] getName] now follows [[$first getInst] getName]"
write_verilog $::env(CHECK_NETLIST)
