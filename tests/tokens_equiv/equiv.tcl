# rru_tokens before the late reset select against the current one. Every
# register and macro is cut: its output becomes an input and its input an
# output of both copies, matched by name, so the proof covers the next state
# of every register and every port for any register state, with no
# induction.
set macros {tb/macros/fakeram7_256x34.v}
foreach {name source} [list gold $::env(REFERENCE) gate $::env(CURRENT)] {
  yosys read_verilog -lib {*}$macros
  yosys read_slang --top rru_tokens -G NUM_CHANNELS=48 --ignore-assertions \
    rtl/rru_pkg.sv rtl/rru_clock_gate.sv rtl/rru_sram_256x34.sv $source
  yosys hierarchy -top rru_tokens
  yosys proc
  yosys flatten
  yosys opt_clean
  yosys rename rru_tokens $name
  yosys tcl tests/mutants/ungate.tcl $name
  yosys dffunmap
  yosys design -stash $name
}
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
foreach name {gold gate} {
  yosys expose $name/t:fakeram* %ci1 $name/w:* %i $name/w:clk %d
  yosys expose -input $name/t:fakeram* %co1 $name/w:* %i
  yosys delete $name/t:fakeram*
}
yosys expose -shared -dff -evert-dff gold gate
yosys opt_clean
yosys miter -equiv -flatten -make_assert gold gate miter
yosys hierarchy -top miter
yosys flatten
yosys opt -fast
yosys sat -verify -prove-asserts -show-ports -timeout 1500 miter
