# Shared multipliers
# The mutant's multipliers read the operand registers of the original copy. This is sound
# because the proof also asserts that those registers are equal in both copies in every
# step, so the first step in which they could differ is still caught.
yosys -import

set cells [tee -q -s result.string select -list t:\$mul]
set shared 0

foreach cell [split [string trim $cells] "\n"] {
  set cell [string trim $cell]
  if {$cell eq ""} {
    continue
  }
  set dump [tee -q -s result.string dump $cell]

  # Rewire only the mutant copy
  if {![string match "*u_mutant.*" $dump]} {
    continue
  }
  set name [lindex [split $cell "/"] end]
  foreach port {A B} {
    if {![regexp "connect \\\\$port (\[^\n\]*)" $dump -> signal]} {
      error "share_multipliers: no port $port on $cell"
    }
    set signal [string map {u_mutant. u_original.} [string trim $signal]]
    regsub -all {\\(\S+) \[} $signal {\1[} signal
    set signal [join [string trim $signal "{} "] ","]
    connect -port $name $port $signal
  }
  incr shared
}

# Check that every mutant multiplier was found
if {$shared != 4 * 2} {
  error "share_multipliers: rewired $shared multipliers, expected 8"
}
opt_merge
opt_clean
