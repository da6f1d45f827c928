# ---------------------------------------------------------------------------
# sdc_compare.tcl  One SDC as the timer holds it, written back
# ---------------------------------------------------------------------------

# OpenSTA keeps this command in its own namespace.
if {[info commands set_thread_count] eq ""} {
    proc set_thread_count {count} {
        sta::set_thread_count $count
    }
}
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set_thread_count 1

set sdc_read    $env(SDC_READ)
set sdc_written $env(SDC_WRITTEN)
set log_file    [file rootname $sdc_written].log
file mkdir [file dirname $sdc_written]
file delete -force $sdc_written $log_file

# Netlist
read_libraries slow
read_verilog $netlist
link_design $design

# Constraints
# The timer's warnings are kept in a log of the read alone, because a
# constraint that matches nothing is dropped with a warning and would be
# missing from both written sets alike.
log_begin $log_file
set failed [catch {read_sdc $sdc_read} message]
log_end
if {$failed} {
    puts "sdc_compare: cannot read $sdc_read: $message"
    exit 1
}
set channel [open $log_file]
set messages [regexp -all -inline -line {^(?:Warning|Error).*$} [read $channel]]
close $channel
if {[llength $messages]} {
    puts "sdc_compare: reading $sdc_read gave [llength $messages] warnings or errors:"
    foreach line $messages {
        puts "  $line"
    }
    exit 1
}

write_sdc -no_timestamp -digits 6 $sdc_written
puts "sdc_compare: $sdc_read read without a message, written to $sdc_written"
