# Unpacked arrays to flip-flops, run by ORFS right after the frontend

# Left to synth, opt_mem_widen and memory_share merge and renumber the words of an array, so that a
# flip-flop of rinv[3] may stand for RTL word 6 or 7. Mapping them here keeps every word's name, which
# the register comparison with the RTL pairs by.
memory_collect
memory_map
