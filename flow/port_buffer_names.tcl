# The scan port buffers and their nets were named after their port bit, such as scan_out[15]_buffer,
# which parasitics readers take for the port, leaving the nets unextracted. They are renamed, in
# memory, by the ECO stage and by the extraction that it reads.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^(\w+)\[(\d+)\]_buffer$} [$inst getName] -> port bit]} {
    $inst rename ${port}_${bit}_buffer
  }
}
foreach net [$block getNets] {
  if {[regexp {^(\w+)\[(\d+)\]_buffer$} [$net getName] -> port bit]} {
    $net rename ${port}_${bit}_buffer
  }
}
