# One corner of a routed database, for the project's timing scripts

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc require_files {files} {
  foreach file $files {
    if {![file exists $file]} {
      error "no file at $file"
    }
  }
}

# Load one corner's Liberty with the database and its parasitics. With both
# corners in one session the FF clock arrivals come out about 6 ps early.
proc load_corner {corner odb spef} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners $corner
  foreach lib_file [setting [string toupper $corner]_LIB_FILES] {
    read_liberty -corner $corner $lib_file
  }
  read_db $odb
  read_spef $spef
}
