# Input slew limit of a block's timing model

# write_timing_model gives each input pin scalar setup and hold values,
# taken at the ideal slew of a port without a driving cell, and no slew
# limit. A long wire at the next level up then meets neither repair nor
# sign-off's slew check, however slow its edge: the top drove four tiles'
# operand pins through 138 fF and 19 kohm with a 2.3 ns edge, which the
# tile's model took at no cost and flat timing at 651 ps in the first
# hold cell. Each input pin gets the kit's limit (default_max_transition,
# 320 ps in the library's ps at every corner), so the level above repairs
# the wire and sign-off checks it.
proc limit_model_input_slew {file limit} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set count [regsub -all {(\n(\s*)pin\("[^"]+"\) \{\n\s*direction : input;\n)} $text \
    "\\1\\2  max_transition : $limit;\n" text]
  set pins [regexp -all {\n\s*pin\("} $text]
  set outputs [regexp -all {pin\("[^"]+"\) \{\n\s*direction : output;} $text]
  if {$count == 0 || $count + $outputs != $pins} {
    error "model_slew_limit.tcl: $count input and $outputs output pins of $pins in $file"
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  puts "Model: max_transition $limit on $count input pins"
}
