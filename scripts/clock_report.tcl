# ----------------------------------------------------------------------
# clock_report.tcl
# Clock skew and insertion delay at the slow corner
# ----------------------------------------------------------------------

set input_db     $::env(CLOCK_STAGE)
set clocks_built 1
source [file join [file dirname [info script]] .. flow open.tcl]
set_thread_count 4

sta::redirect_file_begin $::env(CLOCK_REPORT)
foreach clock {clk hclk} {
    puts "# latency $clock"
    report_clock_latency -clock $clock -corner ss
    puts "# setup skew $clock"
    report_clock_skew -setup -clock $clock -corner ss
    puts "# hold skew $clock"
    report_clock_skew -hold -clock $clock -corner ss
}
puts "# end"
sta::redirect_file_end
