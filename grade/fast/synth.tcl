# Release 1.0's synthesis script, read as it stands with the ABC delay target of the 8.0 ns
# core clock in place of 8510 ps. The script itself stays unchanged, since release 1.0's
# synthesis stage hashes it and release 1.1's ECO finds 1.0's gates by name.
set channel [open flow/synth.tcl]
set script [read $channel]
close $channel
if {[regsub -all {abc -D 8510 } $script {abc -D 8000 } script] != 1} {
  error "grade synthesis: flow/synth.tcl has no single 'abc -D 8510' line"
}
eval $script
