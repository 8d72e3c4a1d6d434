# Layout metrics parasitics

set start [clock seconds]
if {[catch {
  foreach name {METRICS_DEF METRICS_DIR PDK_ROOT FLOW_HOME} {
    if {![info exists env($name)] || $env($name) eq ""} {
      error "environment variable $name is not set"
    }
  }
  if {![file readable $env(METRICS_DEF)]} {
    error "cannot read $env(METRICS_DEF)"
  }
  source [file join [file dirname [info script]] .. flow signoff_views.tcl]
  file mkdir $env(METRICS_DIR)

  # Extract the routed layout at sign-off's corners
  read_signoff_lefs
  read_def $env(METRICS_DEF)
  set block [ord::get_db_block]
  puts "metrics: $env(METRICS_DEF) holds [llength [$block getInsts]] instances and [llength [$block getNets]] nets"
  set out $env(METRICS_DIR)
  write_signoff_spef $out/nominal.spef $out/slow.spef $out/fast.spef
} message]} {
  puts "FAIL metrics could not run: extraction: $message"
  exit 1
}
puts "metrics: extraction finished in [expr {[clock seconds] - $start}] s, slow and fast wires in $out"
exit 0
