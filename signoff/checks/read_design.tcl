# a checked design from a DEF, with the kit's and the memories' LEF, or from a database
proc read_design {path} {
  global tech_lef cell_lef memory_lef
  if {[file extension $path] eq ".def"} {
    read_lef $tech_lef
    foreach file [concat $cell_lef $memory_lef] {
      read_lef $file
    }
    read_def $path
  } else {
    read_db $path
  }
}
