# Revision B parasitics

foreach name {EXTRACT_DEF EXTRACT_DIR PDK_ROOT FLOW_HOME} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "FAIL extract: environment variable $name is not set"
    exit 1
  }
}
set out $env(EXTRACT_DIR)
source [file join [file dirname [info script]] .. flow signoff_views.tcl]

# Extract the routed design at sign-off's corners
read_signoff_lefs
read_def $env(EXTRACT_DEF)
write_signoff_spef $out/nominal.spef $out/slow.spef $out/fast.spef
puts "extract: wrote $out/nominal.spef, slow.spef and fast.spef"
