# Bank loop slack

# Worst slack of one corner and check over some pins, read from the path report
proc worst_slack_to {pins corner check} {
  with_output_to_variable text {report_checks -to $pins -path_delay $check -corner $corner -digits 1}
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    stop "no $check path at $corner to [llength $pins] pins"
  }
  return $slack
}

proc bank_loop_pins {bank} {
  set pins {}
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend pins [get_pins [format {g_bank\[%d\].u_bank.forward_word\[%d\]$_DFF_P_/D} $bank $bit]]
  }
  return $pins
}

# Write each bank's loop slack, from the SRAM and forward registers to the forward register's input
proc report_bank_loops {file} {
  set report [open $file w]
  puts $report "bank setup_ss setup_ff hold_ff (ps, to forward_word D)"
  foreach bank {0 1 2 3} {
    set pins [bank_loop_pins $bank]
    set line [format "%d %s %s %s" $bank [worst_slack_to $pins ss max] [worst_slack_to $pins ff max] \
      [worst_slack_to $pins ff min]]
    puts $report $line
    puts "loops: bank $line"
  }
  close $report
}

