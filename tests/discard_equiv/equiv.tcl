# reference rru_control against the current one, registers matched by name
set macros {tb/macros/fakeram7_64x256.v tb/macros/fakeram7_128x64.v tb/macros/fakeram7_256x34.v}
set sources {rru_pkg rru_clock_gate rru_sram_64x256 rru_sram_128x64 rru_sram_256x34
             rru_ckpt rru_rewind rru_tokens rru_control}

foreach {name directory} [list gold $::env(REFERENCE) gate $::env(CURRENT)] {
  set files {}
  foreach source $sources {
    lappend files $directory/$source.sv
  }
  yosys read_verilog -lib {*}$macros
  yosys read_slang --top rru_control -G NUM_CHANNELS=48 --ignore-assertions {*}$files
  yosys hierarchy -top rru_control
  yosys proc
  yosys flatten
  yosys opt_clean
  yosys rename rru_control $name

  # The macros are cut: their pins become ports, inputs compared and read data
  # shared, so that both copies see the same memory as long as they write alike.
  yosys expose $name/t:fakeram* %ci1 $name/w:* %i $name/w:clk %d
  yosys expose -input $name/t:fakeram* %co1 $name/w:* %i
  yosys delete $name/t:fakeram*

  yosys tcl tests/mutants/ungate.tcl $name
  # the current queue holds an entry a cycle later than the reference's, so
  # its registers are kept out of the name match and only the ports compare
  if {$name eq "gate"} {
    yosys cd $name
    yosys rename u_ckpt.discard_queue u_ckpt.discard_queue_late
    yosys cd ..
  }
  yosys dffunmap
  yosys design -stash $name
}
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate

# An unknown from a channel index of 48 or more may take any value.
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys async2sync
yosys equiv_simple -undef
# Induction runs four steps unless INDUCT_STEPS says otherwise. A control
# that equiv_simple leaves open grew past 12 GB by the third.
set induct_steps [expr {[info exists ::env(INDUCT_STEPS)] ? $::env(INDUCT_STEPS) : 4}]
yosys equiv_induct -undef -seq $induct_steps
yosys equiv_status -assert
