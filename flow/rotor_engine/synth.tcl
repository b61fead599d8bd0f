# Rotor engine synthesis hook

# Strip parameters from the partition instances
# The SystemVerilog reader copies every parameter, local ones too, onto a black-boxed instance,
# and the partition's Liberty view has none of them.
set dump [tee -q -s result.string dump t:bar_group]
foreach {match name} [regexp -all -inline -line {^\s+parameter \\(\S+) } $dump] {
  setparam -unset $name t:bar_group
}
