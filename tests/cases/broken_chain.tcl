# chain 5 skips a flop, an hclk flop moves into chain 0, chain 7 ends on a synchroniser's
# first stage and one flop takes SCE from test_mode
set block [ord::get_db_block]

# the flop at a position of a chain: the scan input reached from the port or from the flop
# before, through the buffers and, in the routed design, the hold delay cells between them,
# searched breadth first since a flop's output may also feed buffers of functional loads
proc next_scan_flop {net} {
  set nets [list $net]
  for {set hop 0} {$hop < 8 && [llength $nets]} {incr hop} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        if {[[$term getMTerm] getName] eq "SCD"} {
          return $inst
        }
        if {[regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

proc chain_flop {index position} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  for {set step 0} {$step <= $position} {incr step} {
    set flop [next_scan_flop $net]
    if {$flop eq ""} {
      error "chain $index has no flop at position $step"
    }
    set net [[$flop findITerm Q] getNet]
  }
  return $flop
}

proc move_scan_input {flop net} {
  set scan_input [$flop findITerm SCD]
  $scan_input disconnect
  $scan_input connect $net
}

set skipped_before [chain_flop 5 99]
set skipped_after [chain_flop 5 101]
set host_before [chain_flop 0 10]
set host_after [chain_flop 0 11]
set guest_before [chain_flop 7 20]
set guest [chain_flop 7 21]
set guest_after [chain_flop 7 22]
set stray [chain_flop 3 500]
set first [$block findInst {u_regs/u_status_req_sync.stage$_DFF_PN0_}]
set second [$block findInst {u_regs/u_status_req_sync.q$_DFF_PN0_}]
set first_before [[[$first findITerm SCD] getNet] getName]
set last_net [[$block findBTerm "scan_out\[7\]"] getNet]

move_scan_input $skipped_after [[$skipped_before findITerm Q] getNet]

move_scan_input $guest_after [[$guest_before findITerm Q] getNet]
move_scan_input $guest [[$host_before findITerm Q] getNet]
move_scan_input $host_after [[$guest findITerm Q] getNet]

move_scan_input $second [$block findNet $first_before]
move_scan_input $first $last_net
set port [$block findBTerm "scan_out\[7\]"]
$port disconnect
$port connect [[$first findITerm Q] getNet]

set enable [$stray findITerm SCE]
$enable disconnect
$enable connect [[$block findBTerm test_mode] getNet]
