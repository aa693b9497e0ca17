# Top functional constraints with the core clock at 900 ps in place of 1,111 ps

set functional [open constraints/cobar_cms.func.sdc]
set text [read $functional]
close $functional
if {[string first "-name clk -period 1111 " $text] < 0} {
  error "flat_timing_fast_clock.sdc: the functional constraints no longer create clk at 1111 ps"
}
eval [string map {"-name clk -period 1111 " "-name clk -period 900 "} $text]
