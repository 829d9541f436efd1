# Extraction

source [file dirname [info script]]/settings.tcl

# The router's own extractor gave 9 % more wire capacitance than the sign-off's, which read hold
# 1.2 ps better than sign-off did, so the routed block is extracted here by OpenROAD's extractor.
foreach variable {EXTRACT_DEF EXTRACT_SPEF} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "extract: $variable is not set"
    exit 1
  }
}

# Read the routed block
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Extract
define_process_corner -ext_model_index 0 X
extract_routed_block $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
