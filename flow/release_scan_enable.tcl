# Hanoi-ChEst scan enable buffers

# Free the scan enable tree, its buffers and nets, for resizing once global placement has placed it
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    $inst setDoNotTouch 0
    [[$inst findITerm Y] getNet] setDoNotTouch 0
    incr released
  }
}
if {$released == 0} {
  error "release_scan_enable: no scan enable buffer found"
}
set port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
if {$port_net eq "NULL"} {
  error "release_scan_enable: the scan_en port drives no net"
}
$port_net setDoNotTouch 0
puts "release_scan_enable: $released scan enable buffers, their nets and the scan_en net free for resizing"
