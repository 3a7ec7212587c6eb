# Hanoi-ChEst steps after global placement

# Free the scan enable tree for resizing
source [file join [file dirname [info script]] release_scan_enable.tcl]

# Stitch the scan chains by location
# Global placement already puts every flip-flop near its final place, so resizing buffers the long chain nets.
source [file join [file dirname [info script]] scan_stitch.tcl]

# Tie the supply pins of the new cells
global_connect
