read_db $::env(DB)
set block [ord::get_db_block]

# loads of a net, looking through buffers and the delay cells of hold repair
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
      lappend found {*}[loads_through_buffers [[$inst findITerm X] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc next_in_chain {net} {
  foreach iterm [loads_through_buffers $net] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
  }
  error "no scan flop follows net [$net getName]"
}

switch $::env(FAULT) {
  chain_swap {
    # the scan inputs of the 101st and 103rd flops of chain 3 swapped, which cuts two flops out of the chain
    set inst [next_in_chain [[$block findBTerm "scan_in\[3\]"] getNet]]
    for {set i 1} {$i < 100} {incr i} { set inst [next_in_chain [[$inst findITerm Q] getNet]] }
    set first [next_in_chain [[$inst findITerm Q] getNet]]
    set middle [next_in_chain [[$first findITerm Q] getNet]]
    set second [next_in_chain [[$middle findITerm Q] getNet]]
    set first_net [[$first findITerm SCD] getNet]
    set second_net [[$second findITerm SCD] getNet]
    [$first findITerm SCD] disconnect
    [$second findITerm SCD] disconnect
    [$first findITerm SCD] connect $second_net
    [$second findITerm SCD] connect $first_net
    puts "swapped the scan inputs of [$first getName] and [$second getName]"
  }
  reset_cut {
    # the reset of the flop behind out_valid tied inactive
    set driver [[[$block findBTerm out_valid] getNet] getFirstOutput]
    while {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    set flop [$driver getInst]
    set high ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} { set high [[$inst findITerm L_HI] getNet]; break }
    }
    [$flop findITerm RESET_B] disconnect
    [$flop findITerm RESET_B] connect $high
    puts "tied the reset of [$flop getName] to [$high getName]"
  }
  gates_bypassed {
    # every clock gate's loads moved onto its input clock
    set count 0
    foreach inst [$block getInsts] {
      if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
      set clock [[$inst findITerm CLK] getNet]
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $clock
      }
      incr count
    }
    puts "bypassed $count clock gates"
  }
  bist_enable_early {
    # A_BIST_EN of line buffer 2 taken from its register's input, so that it moves a cycle early
    set macro [$block findInst {u_frontend.u_store.g_buffer\[2\].u_buffer.u_sram.u_macro}]
    if {$macro eq "NULL"} { error "no macro of line buffer 2" }
    set driver [[[$macro findITerm A_BIST_EN] getNet] getFirstOutput]
    # back through repair buffers and hold delay cells to the register
    while {[regexp {^sg13g2_(buf_|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    set flop [$driver getInst]
    set early [[$flop findITerm D] getNet]
    [$macro findITerm A_BIST_EN] disconnect
    [$macro findITerm A_BIST_EN] connect $early
    puts "A_BIST_EN of [$macro getName] moved from [$flop getName] to its input [$early getName]"
  }
  bist_access_cut {
    # A_BIST_MEN of bank 3 tied low, so that MBIST never reaches that macro
    set macro [$block findInst {u_core.g_bank\[3\].u_bank.u_sram.u_macro}]
    if {$macro eq "NULL"} { error "no macro of bank 3" }
    set low ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sg13g2_tielo"} { set low [[$inst findITerm L_LO] getNet]; break }
    }
    [$macro findITerm A_BIST_MEN] disconnect
    [$macro findITerm A_BIST_MEN] connect $low
    puts "A_BIST_MEN of [$macro getName] tied to [$low getName]"
  }
  enable_widened {
    # A_MEN of bank 0 taken from the enable of its clock gate, which also opens for the cycle after a read
    set macro [$block findInst {u_core.g_bank\[0\].u_bank.u_sram.u_macro}]
    if {$macro eq "NULL"} { error "no macro of bank 0" }
    set driver [[[$macro findITerm A_CLK] getNet] getFirstOutput]
    while {[regexp {^sg13g2_(buf|clkbuf)_} [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    set gate [$driver getInst]
    if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} { error "A_CLK of bank 0 comes from no clock gate" }
    set enable [[$gate findITerm GATE] getNet]
    [$macro findITerm A_MEN] disconnect
    [$macro findITerm A_MEN] connect $enable
    puts "A_MEN of [$macro getName] moved to [$enable getName], the enable of [$gate getName]"
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} $::env(NETLIST)
