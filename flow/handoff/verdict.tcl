# Readback verdicts
set failures {}

proc note {line} {
  puts "readback: $line"
}

proc fail {line} {
  lappend ::failures $line
  puts "readback: FAIL $line"
}

proc finish {what} {
  if {[llength $::failures]} {
    set count [llength $::failures]
    puts "readback: FAIL $what, $count [expr {$count == 1 ? "problem" : "problems"}], the first: [lindex $::failures 0]"
    exit 1
  }
  puts "readback: PASS $what"
  exit 0
}

proc need_files {paths} {
  foreach path $paths {
    if {![file readable $path]} {
      fail "$path is missing"
    }
  }
}

# the warning and error lines among a tool's messages
proc complaints {log} {
  return [regexp -all -inline -line {^.*(?:Warning|WARNING|Error|ERROR).*$} $log]
}
