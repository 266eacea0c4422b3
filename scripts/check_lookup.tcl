yosys -import

set netlist build/flow/1_synth.v
if {[info exists env(LOOKUP_NETLIST)]} {
  set netlist $env(LOOKUP_NETLIST)
}
set work [exec mktemp -d /tmp/check_lookup.XXXXXX]

foreach lib $env(LIB_FILES) {
  read_liberty -lib $lib
}
read_verilog $netlist
yosys cd {rake_release$rake.u_release}

proc count {name} {
  global work
  select -write $work/$name.txt @$name
  set file [open $work/$name.txt]
  set text [string trim [read $file]]
  close $file
  if {$text eq ""} {
    return 0
  }
  return [llength [split $text "\n"]]
}

# D cone of each finger's flag flops, up to the registers
set stop ":-sg13g2_dfrbpq_1\[D,CLK,RESET_B\]:-sg13g2_dfrbp_1\[D,CLK,RESET_B\]:-sg13g2_slgcp_1\[GATE,SCE,CLK\]"
set failed 0
set finger 0
while 1 {
  select -set flags c:g_finger?$finger?.g_code*.passed_q* c:g_finger?$finger?.g_code*.ahead_q*
  set flags [count flags]
  if {$flags == 0} {
    break
  }
  select -set cone @flags %ci1:+\[D\] %ci*$stop
  select -set own @cone c:g_finger?$finger?.g_code*.number_q* %i
  select -set other @cone c:*number_q* %i c:g_finger?$finger?.* %d
  set own [count own]
  set other [count other]
  puts "finger $finger: $flags flag flops, D cone reaches $own of its own number flops and $other of other fingers"
  if {$own == 0 || $other > 0} {
    set failed 1
  }
  incr finger
}
exec rm -rf $work

if {$finger == 0 || $failed} {
  puts "LOOKUP CONE FAIL"
  exit 1
}
puts "LOOKUP CONE PASS"
