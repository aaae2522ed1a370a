# ============================================================================
# power_duty.awk : net sampler module for a netlist
# ============================================================================

# Reads the flat netlist that OpenROAD writes and prints the module
# power_duty_sampler, which adds up the value of every port bit and wire at
# each sample of power_activity_tb. The net names go to the file in the
# variable names_file, one a line, in the order of the counts.

# Nets are sampled in blocks of 500, because Verilator had not finished
# one block of 91,000 statements after nine minutes.
BEGIN {
  count = 0
  block = 500
}

function add(name, reference) {
  references[count] = reference
  names[count] = name
  count++
}

# Ports and wires
/^ (input|output|inout) / || /^ wire / {
  line = $0
  sub(/;[ \t]*$/, "", line)
  field = split(line, words, " ")
  name = words[field]
  if (words[2] ~ /^\[/) {
    split(substr(words[2], 2, length(words[2]) - 2), range, ":")
    high = range[1] + 0
    low = range[2] + 0
    for (bit = low; bit <= high; bit++)
      add(name "[" bit "]", name "[" bit "]")
  } else if (name ~ /^\\/) {
    add(substr(name, 2), name " ")
  } else {
    add(name, name)
  }
}

END {
  if (count == 0) {
    print "power_duty.awk: no nets found" > "/dev/stderr"
    exit 1
  }
  for (position = 0; position < count; position++)
    print names[position] > names_file

  print "module power_duty_sampler;"
  for (first = 0; first < count; first += block) {
    last = first + block < count ? first + block : count
    group = first / block
    print ""
    print "  longint high_" group " [" last - first "] = '{default: 0};"
    print ""
    print "  always @(power_activity_tb.sample) begin"
    for (position = first; position < last; position++)
      printf "    high_%d[%d] += longint'(power_activity_tb.bench.dut.%s);\n", group, position - first, references[position]
    print "  end"
  }
  print ""
  print "  final begin"
  for (group = 0; group * block < count; group++) {
    print "    foreach (high_" group "[position])"
    print "      $fdisplay(power_activity_tb.duty_file, \"%0d\", high_" group "[position]);"
  }
  print "  end"
  print ""
  print "endmodule"
}
