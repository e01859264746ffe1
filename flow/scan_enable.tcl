# Scan enable delay

# Worst shift-mode slack of the paths from scan_en, over both corners
proc scan_enable_slack {delay} {
  set worst 1e9
  foreach corner {fast slow} {
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $delay -corner $corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Delay scan_en at its pad until its hold slack reaches the margin
# The tester may move scan_en right at a clk edge, and its buffer tree reaches the scan flops and clock gates
# well before the clock's insertion delay, so the same edge could capture it. One chain of delay cells at the
# pad delays every pin alike, and shift mode leaves the enable over 20 ns of setup, so no pin is delayed alone.
proc delay_scan_enable {margin} {
  set block [ord::get_db_block]
  set pad [$block findInst pad_scan_en]
  if {$pad eq "NULL"} { error "scan enable: no pad_scan_en" }
  set cells 0
  set hold [scan_enable_slack min]
  set setup [scan_enable_slack max]
  puts [format "scan enable: hold slack %.3f ns, setup slack %.3f ns" $hold $setup]
  while {$hold < $margin} {
    if {$cells >= 16 || $setup < 10.0} {
      puts "scan enable: stopped after $cells delay cells, hold still short of $margin ns"
      break
    }
    # Place the cell at the first load of the pad's net, which lies in the core rows
    set net [[$pad findITerm p2c] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set box [[[lindex $loads 0] getInst] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_dlygate4sd3_1 -location $location \
      -buffer_name scan_enable_delay -net_name scan_enable_delay_net
    incr cells
    set hold [scan_enable_slack min]
    set setup [scan_enable_slack max]
    puts [format "scan enable: %d delay cells, hold slack %.3f ns, setup slack %.3f ns" $cells $hold $setup]
  }
  return $cells
}
