# Hanoi-ChEst scan enable buffers

# Free the scan enable tree for resizing once global placement has placed it
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    $inst setDoNotTouch 0
    incr released
  }
}
if {$released == 0} {
  error "release_scan_enable: no scan enable buffer found"
}
puts "release_scan_enable: $released scan enable buffers free for resizing"
