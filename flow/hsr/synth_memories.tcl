# The small arrays (pipe_tile, waiting) are mapped to flops right after
# elaboration. Left to the synth script, they become memories whose words are
# widened, and each flop is then named after a merged word (pipe_tile[0][37]).
memory_collect
memory_map
