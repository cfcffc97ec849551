yosys -import

set module $::env(MITER_MODULE)
set frozen_dir $::env(MITER_FROZEN)
set mutant_dir $::env(MITER_MUTANT)
set output $::env(MITER_OUTPUT)
set libs $::env(MITER_LIBS)
set files $::env(MITER_FILES)

# The SRAM macros are cut out, so both copies read the same data and their
# macro inputs become outputs that the miter compares.
proc read_copy {dir name} {
  global module libs files icg_model
  foreach lib $libs {
    yosys read_liberty -lib $lib
  }
  set sources {}
  foreach file $files {
    lappend sources [file join $dir $file]
  }
  yosys read_slang --top $module --ignore-assertions --no-implicit-memories {*}$sources
  yosys hierarchy -top $module
  yosys proc
  yosys flatten

  # Clock gates
  # Each gated register becomes an enable register on the gate's own clock,
  # with the latch input as its enable. This is exact for rising-edge
  # registers, because the latch is closed while the clock is high and so
  # holds the enable's value from just before the edge. Any register or
  # latch that the rewrite leaves on a gated clock stops the miter.
  yosys read_verilog -overwrite $icg_model
  yosys hierarchy -top $module
  yosys proc
  yosys flatten
  yosys select -assert-none t:ICGx1_ASAP7_75t_R

  # The port buffers go first, since the rewrite only finds a gate whose AND
  # drives the register clock directly.
  yosys opt_clean
  yosys formalff -declockgate
  yosys opt_clean
  yosys select -assert-none t:\$dlatch

  # Macro pins. By default every input pin of a macro is compared in every
  # cycle. With MITER_MACRO_PINS=acting only what the macro acts on is: the
  # chip enable, the address while it is high, and the write enable and write
  # data while both are high, which is all that the macro models in macros/
  # read. The read data stays a free input shared by both copies.
  if {$::macro_pins eq "acting"} {
    yosys read_verilog -overwrite $::pins_model
    yosys hierarchy -top $module
    yosys flatten
    yosys select -assert-none t:fakeram_256x64 t:fakeram7_128x64
    yosys expose -evert t:macro_pins_256x64 t:macro_pins_128x64
  } else {
    yosys expose -evert t:fakeram_256x64 t:fakeram7_128x64
  }

  # Undefined bits are the arms that elaboration leaves unassigned
  yosys opt_expr -mux_undef
  yosys setundef -zero
  yosys rename $module $name
}

# CLOCK GATE MODEL
# The kit cell gates a rising-edge clock with a latch that is transparent
# while the clock is low, and the scan enable joins the enable ahead of it.
set icg_model $output.icg.v
set model_file [open $icg_model w]
puts $model_file {module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  reg enable_latch;
  always @*
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule}
close $model_file

# MACRO PIN MODEL
set macro_pins [expr {[info exists ::env(MITER_MACRO_PINS)] ? $::env(MITER_MACRO_PINS) : "all"}]
if {$macro_pins ni {all acting}} {
  error "MITER_MACRO_PINS must be all or acting, not $macro_pins"
}
set pins_model $output.pins.v
set model_file [open $pins_model w]
foreach {name bits} {fakeram_256x64 8 fakeram7_128x64 7} {
  set pins macro_pins_[string range $name [string first _ $name]+1 end]
  puts $model_file "(* blackbox *)
module $pins (
  input         ce,
  input  \[[expr {$bits - 1}]:0\] addr,
  input         write,
  input  \[63:0\] wdata,
  output \[63:0\] rdata
);
endmodule

module $name (
  output \[63:0\] rd_out,
  input  \[[expr {$bits - 1}]:0\] addr_in,
  input         we_in,
  input  \[63:0\] wd_in,
  input         clk,
  input         ce_in
);
  $pins u_pins (
    .ce    (ce_in),
    .addr  (ce_in ? addr_in : [expr {$bits}]'d0),
    .write (ce_in & we_in),
    .wdata (ce_in & we_in ? wd_in : 64'd0),
    .rdata (rd_out)
  );
endmodule
"
}
close $model_file

# FROZEN AND MUTANT
read_copy $frozen_dir frozen
yosys design -stash frozen
read_copy $mutant_dir mutant
yosys design -copy-from frozen frozen

# MITER
# Both copies start with every register at zero.
yosys miter -equiv -flatten frozen mutant miter
yosys hierarchy -top miter
yosys flatten
yosys techmap
yosys opt_clean
yosys setundef -init -zero
yosys dffunmap
yosys aigmap
yosys stat
yosys write_aiger -zinit -map $output.map $output.aig
