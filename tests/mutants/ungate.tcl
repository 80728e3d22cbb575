yosys -import

# Every rru_clock_gate becomes a clock enable on the flops it drives, so the
# proofs run on one clock. The latch is made transparent, because the enable it
# holds at the rising edge is the one computed in the cycle before the edge.

proc query {args} {
  return [split [string trim [tee -q -s result.string select -list {*}$args]] "\n"]
}

proc local {path} {
  return [string range $path [expr {[string first / $path] + 1}] end]
}

foreach module $argv {
  foreach enable [query $module/t:\$dlatch %x:+\[Q\] $module/w:* %i] {
    set enable [local $enable]
    set latch [query $module/w:$enable %ci1:+\[Q\] $module/t:\$dlatch %i]
    set gate [list $module/w:$enable %co1:+\[A,B\] $module/t:\$and %i]
    set inputs [query {*}$gate %x:+\[A,B\] $module/w:* %i]
    set flops [list {*}$gate %x:+\[Y\] $module/w:* %i %co1:+\[CLK\] $module/t:\$dff %i]
    set names [query {*}$flops]
    set loads [query {*}$gate %x:+\[Y\] $module/w:* %i %co1 $module/t:* %i]

    if {[llength $latch] != 1 || [llength [query {*}$gate]] != 1
        || [lsort $inputs] ne [lsort [list $module/$enable $module/clk]]
        || [llength $names] == 0 || [lsort $loads] ne [lsort $names]} {
      error "ungate: $module/$enable is not a clock gate on clk that drives only flops"
    }

    setparam -set EN_POLARITY 1'1 {*}$flops
    chtype -set \$dffe {*}$flops
    setparam -set EN_POLARITY 1'1 $module/w:$enable %ci1:+\[Q\] $module/t:\$dlatch %i

    yosys cd $module
    foreach flop $names {
      connect -port [local $flop] EN $enable
      connect -port [local $flop] CLK clk
    }
    connect -port [local [lindex $latch 0]] EN 1'1
    yosys cd ..
  }
}
