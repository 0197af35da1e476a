#!/usr/bin/env tclsh
# usage: tclsh scripts/checks/scan_shift.tcl -netlist FILE -top MODULE -chains FILE
#          -clocks {PORT ...} -high {PORT ...} -bench OUT.sv [-partition_chains {INSTANCE FILE FIRST ...}]
# Exits 1 on a chain list that does not match, and on anything it cannot read.

proc fail {message} {
  puts stderr "scan_shift: $message"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# arguments
set options {-netlist "" -top "" -chains "" -clocks "" -high "" -bench "" -partition_chains ""}
if {[llength $argv] % 2} {
  fail "arguments come in pairs: [join [dict keys $options] { }]"
}
foreach {key value} $argv {
  if {![dict exists $options $key]} {
    fail "unknown argument $key"
  }
  dict set options $key $value
}
foreach key {-netlist -top -chains -clocks -bench} {
  if {[dict get $options $key] eq ""} {
    fail "$key is missing"
  }
}
set top [dict get $options -top]

# top module of the netlist
set text [read_text [dict get $options -netlist]]
regsub -all {/\*.*?\*/} $text "" text
regsub -all {//[^\n]*} $text "" text
if {![regexp -indices "(^|\n)\\s*module\\s+$top\\s*\\(" $text start]} {
  fail "no module $top in [dict get $options -netlist]"
}
set body [string range $text [lindex $start 1] end]
set end [string first endmodule $body]
if {$end < 0} {
  fail "module $top has no endmodule"
}
set body [string range $body 0 $end]

set ports {}
set instances {}
set keywords {module input output inout wire reg assign supply0 supply1 tri endmodule}
foreach statement [split $body ";"] {
  set statement [string trim $statement]
  if {[regexp {^(input|output|inout)\s*(?:\[(\d+)\s*:\s*(\d+)\])?\s*(.*)$} $statement -> direction msb lsb names]} {
    if {$msb eq ""} {
      set msb 0
      set lsb 0
    }
    foreach name [split $names ,] {
      dict set ports [string trim $name] [list $direction $msb $lsb]
    }
  } elseif {[regexp {^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $statement -> cell name]} {
    if {$cell ni $keywords} {
      dict set instances [string map {\\ ""} $name] $cell
    }
  }
}
if {[dict size $ports] == 0} {
  fail "module $top declares no ports"
}
# Spare flops have their scan pins tied low and belong to no chain, until a
# change uses one and the chain list names it.
set scan_flops {}
set spares 0
dict for {name cell} $instances {
  if {![string match sg13g2_sdf* $cell]} {
    continue
  }
  if {[string match spare_* $name]} {
    incr spares
  } else {
    dict set scan_flops $name 0
  }
}

# chain list
set chains {}
set current ""
set number 0
foreach line [split [read_text [dict get $options -chains]] "\n"] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)$} $line -> index scan_in scan_out length]} {
    if {[dict exists $chains $index]} {
      fail "line $number: chain $index appears twice"
    }
    dict set chains $index [dict create scan_in $scan_in scan_out $scan_out length $length flops {}]
    set current $index
  } elseif {$current ne "" && [regexp {^\S+$} $line]} {
    # the layout database escapes brackets that the netlist writes plain
    dict with chains $current {
      lappend flops [string map {\\ ""} $line]
    }
  } else {
    fail "line $number: cannot read '$line'"
  }
}
if {[dict size $chains] == 0} {
  fail "no chain in [dict get $options -chains]"
}

# A partition's chain k runs from the top's scan_in[FIRST + k] to its
# scan_out[FIRST + k] through the partition alone. Its flops are held to the
# partition's netlist by the partition's own check, so here only its length
# and ports count.
set partition_chains [dict get $options -partition_chains]
if {[llength $partition_chains] % 3} {
  fail "-partition_chains takes an instance, a chain list and a first index for each partition"
}
foreach {instance path first} $partition_chains {
  if {![dict exists $instances $instance]} {
    fail "no instance $instance in $top"
  }
  if {![string is integer -strict $first]} {
    fail "first index of $instance is not a number: $first"
  }
  set found 0
  foreach line [split [read_text $path] "\n"] {
    if {![regexp {^chain\s+(\d+)\s+\S+\s+\S+\s+(\d+)$} [string trim $line] -> inner length]} {
      continue
    }
    set index [expr {$first + $inner}]
    if {[dict exists $chains $index]} {
      fail "chain $index of $instance is also a chain of $top or of another partition"
    }
    dict set chains $index [dict create scan_in "scan_in\[$index\]" scan_out "scan_out\[$index\]" length $length \
      flops {} through "$instance chain $inner"]
    incr found
  }
  if {!$found} {
    fail "no chain in $path"
  }
}
dict for {index chain} $chains {
  foreach name [dict get $chain flops] {
    if {[string match spare_* $name] && [dict exists $instances $name] && ![dict exists $scan_flops $name]} {
      dict set scan_flops $name 0
      incr spares -1
    }
  }
}

# a chain's port as NAME or NAME[BIT], returned as the testbench refers to it
proc port_bit {ports reference direction} {
  if {![regexp {^([A-Za-z_]\w*)(?:\[(\d+)\])?$} $reference -> name bit]} {
    fail "cannot read port $reference"
  }
  if {![dict exists $ports $name]} {
    fail "no port $name in the netlist"
  }
  lassign [dict get $ports $name] actual msb lsb
  if {$actual ne $direction} {
    fail "$name is an $actual, not an $direction"
  }
  if {$msb == $lsb} {
    return $name
  }
  if {$bit eq "" || $bit < min($msb, $lsb) || $bit > max($msb, $lsb)} {
    fail "$reference is not a bit of $name\[$msb:$lsb\]"
  }
  return "$name\[$bit\]"
}

# chain list against the netlist
set failures 0
set chain_ports {}
dict for {index chain} $chains {
  set flops [dict get $chain flops]
  set length [dict get $chain length]
  set problems {}
  if {[dict exists $chain through]} {
    if {$length == 0} {
      lappend problems "$length flops in [dict get $chain through]"
    }
  } elseif {$length == 0 || [llength $flops] != $length} {
    lappend problems "[llength $flops] flops listed for length $length"
  }
  set foreign {}
  foreach flop $flops {
    if {![dict exists $scan_flops $flop]} {
      lappend foreign $flop
    } elseif {[dict get $scan_flops $flop]} {
      lappend problems "$flop is in two chains"
    } else {
      dict set scan_flops $flop 1
    }
  }
  if {[llength $foreign]} {
    lappend problems "[llength $foreign] are not scan flops of $top ([join [lrange $foreign 0 2] {, }])"
  }
  foreach {end direction} {scan_in input scan_out output} {
    set port [port_bit $ports [dict get $chain $end] $direction]
    if {[dict exists $chain_ports $port]} {
      lappend problems "$port also serves chain [dict get $chain_ports $port]"
    }
    dict set chain_ports $port $index
  }
  if {[llength $problems]} {
    puts "chain $index: [join $problems {; }]"
    incr failures
  } elseif {[dict exists $chain through]} {
    puts "chain $index: $length flops of [dict get $chain through], [dict get $chain scan_in] to [dict get $chain scan_out]"
  } else {
    puts "chain $index: $length flops, [dict get $chain scan_in] to [dict get $chain scan_out]"
  }
}
set outside [lsearch -all -inline -exact [dict values $scan_flops] 0]
puts "$top: [dict size $scan_flops] scan flops, [llength $outside] outside the listed chains, $spares spare flops skipped"
if {[llength $outside]} {
  incr failures
}
if {$failures} {
  fail "the chain list does not match the netlist"
}

foreach port [concat [dict get $options -clocks] [dict get $options -high]] {
  if {![dict exists $ports $port] || [lindex [dict get $ports $port] 0] ne "input"} {
    fail "no input port $port"
  }
}

# testbench
set order [lsort -integer [dict keys $chains]]
set lengths [lmap index $order {dict get $chains $index length}]
set drive {}
set connect {}
set observe {}
dict for {name port} $ports {
  lassign $port direction msb lsb
  set range [expr {$msb == $lsb ? "" : "\[$msb:$lsb\] "}]
  if {$direction eq "output"} {
    lappend connect "  wire $range$name;"
  } elseif {$name in [dict get $options -clocks]} {
    lappend connect "  wire $range$name = shift_clk;"
  } elseif {$name in [dict get $options -high]} {
    lappend connect "  wire $range$name = '1;"
  } else {
    lappend connect "  wire $range$name;"
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      set target [expr {$range eq "" ? $name : "$name\[$bit\]"}]
      dict set drive $target "1'b0"
    }
  }
}
set position 0
foreach index $order {
  dict set drive [port_bit $ports [dict get $chains $index scan_in] input] "chain_in\[$position\]"
  lappend observe "  assign chain_out\[$position\] = [port_bit $ports [dict get $chains $index scan_out] output];"
  incr position
}

set bench [open [dict get $options -bench] w]
puts $bench "// generated by scripts/checks/scan_shift.tcl from [dict get $options -netlist] and [dict get $options -chains]"
puts $bench "`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam int CHAINS = [llength $order];
  localparam int EXTRA = 64;
  localparam int INDEX \[CHAINS\] = '{[join $order {, }]};
  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};
  localparam int SHIFTS = [tcl::mathfunc::max {*}$lengths] + EXTRA;

  logic shift_clk = 1'b0;
  always #(PERIOD / 2) shift_clk = ~shift_clk;

  logic \[CHAINS-1:0\] chain_in = '0;
  wire \[CHAINS-1:0\] chain_out;

[join $connect \n]
"
dict for {target source} $drive {
  puts $bench "  assign $target = $source;"
}
puts $bench [join $observe \n]
puts $bench "
  $top dut ("
set names [dict keys $ports]
foreach name $names {
  puts $bench "    .$name ($name)[expr {$name eq [lindex $names end] ? "" : ","}]"
}
puts $bench {  );

  bit pattern [CHAINS][SHIFTS + 1];
  logic seen [CHAINS][SHIFTS + 1];
  int seed = 1;
  int failures = 0;

  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // the pattern leaves a chain of n flops after exactly n shifts
  function automatic int arrival(int chain, bit inverted);
    for (int delay = 0; delay <= SHIFTS - EXTRA; delay++) begin
      bit match = 1'b1;
      for (int k = delay; k <= SHIFTS && match; k++) begin
        if (seen[chain][k] !== (pattern[chain][k - delay] ^ inverted)) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    logic [31:0] state;
    int delay;
    int unknown;
    void'($value$plusargs("seed=%d", seed));
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h2545_f491 ^ (32'(INDEX[c] + 1) * 32'h9e37_79b9) ^ 32'(seed);
      if (state == 0) begin
        state = 1;
      end
      for (int k = 0; k <= SHIFTS; k++) begin
        state = next_state(state);
        pattern[c][k] = state[31];
      end
      chain_in[c] = pattern[c][0];
    end

    // input changes a quarter period after each edge, output is read a quarter before the next
    for (int k = 1; k <= SHIFTS; k++) begin
      @(posedge shift_clk);
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) begin
        chain_in[c] = pattern[c][k];
      end
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][k] = chain_out[c];
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      unknown = 0;
      for (int k = LENGTH[c]; k <= SHIFTS; k++) begin
        if ($isunknown(seen[c][k])) begin
          unknown++;
        end
      end
      delay = arrival(c, 1'b0);
      if (delay == LENGTH[c] && unknown == 0) begin
        $display("scan_shift: chain %0d delivers the pattern after exactly %0d shifts", INDEX[c], LENGTH[c]);
      end else begin
        failures++;
        if (delay >= 0) begin
          $error("scan_shift: chain %0d delivers the pattern after %0d shifts, not %0d", INDEX[c], delay, LENGTH[c]);
        end else if (arrival(c, 1'b1) >= 0) begin
          $error("scan_shift: chain %0d delivers the pattern inverted after %0d shifts (length %0d)",
                 INDEX[c], arrival(c, 1'b1), LENGTH[c]);
        end else begin
          $error("scan_shift: chain %0d never delivers the pattern (length %0d, %0d unknown samples)",
                 INDEX[c], LENGTH[c], unknown);
        end
      end
    end
    $display("scan_shift: %0d chains, %0d shifts at %0.0f ns, %0d failed", CHAINS, SHIFTS, PERIOD, failures);
    if (failures == 0) begin
      $display("SCAN_SHIFT PASS");
    end else begin
      $display("SCAN_SHIFT FAIL");
    end
    $finish;
  end

  initial begin
    #((SHIFTS + 8) * PERIOD);
    $fatal(1, "scan_shift: watchdog");
  end

endmodule}
close $bench
puts "scan_shift: wrote [dict get $options -bench]"
