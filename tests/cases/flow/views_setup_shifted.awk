# Timing model with every setup requirement 30 ps later

/timing_type :/ {
  setup = ($0 ~ /setup_rising/)
}
setup && match($0, /values\("-?[0-9.]+"\)/) {
  value = substr($0, RSTART + 8, RLENGTH - 10) + 30
  $0 = substr($0, 1, RSTART - 1) sprintf("values(\"%.5f\")", value) substr($0, RSTART + RLENGTH)
}
{
  print
}
