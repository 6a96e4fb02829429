# Timing repair on the built tree, both corners
#
# Nearly every scan link (a flop's QN straight into its neighbour's SI)
# misses hold at FF. The kit's HB delay cells mend one with a single cell
# where BUFx2 takes two or three, so they are freed for this repair (the
# platform bars them with the other weak cells), and the buffer budget is
# raised above the default fifth of the design.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 40
detailed_placement
global_connect
