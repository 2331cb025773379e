# Grade slew limits in a Liberty file, given in ps as -v data=100 -v clock=60

function limit(is_clock) {
  return (is_clock ? clock : data) / scale
}

BEGIN {
  scale = 1
  depth = 0
  pin_depth = -1
}

# Library time unit
/^[ \t]*time_unit[ \t]*:/ {
  if ($0 ~ /1ns/) scale = 1000
  else if ($0 !~ /1ps/) { print "liberty_limits: time unit not in ps or ns: " $0 > "/dev/stderr"; exit 1 }
}

/^[ \t]*default_max_transition[ \t]*:/ {
  sub(/:.*/, ": " limit(0) ";")
  print
  next
}

# Pin and bus groups
pin_depth < 0 && /^[ \t]*(pin|bus)[ \t]*\(/ {
  pin_depth = depth
  clock_pin = 0
  limited = 0
  indent = $0
  sub(/[^ \t].*/, "  ", indent)
}

pin_depth >= 0 && /^[ \t]*(clock[ \t]*:[ \t]*true|clock_gate_out_pin[ \t]*:[ \t]*true)/ {
  clock_pin = 1
}

# The pin limit is written once, at the end of the group, once we know whether it is a clock pin
pin_depth >= 0 && /^[ \t]*max_transition[ \t]*:/ {
  limited = 1
  next
}

{
  line = $0
  opened = gsub(/\{/, "{", line)
  closed = gsub(/\}/, "}", line)
  if (pin_depth >= 0 && depth + opened - closed == pin_depth) {
    if (limited || clock_pin) print indent "max_transition : " limit(clock_pin) ";"
    pin_depth = -1
  }
  depth += opened - closed
  print
}
