# Register arrays, mapped before synthesis
# The array reads would otherwise take their index register into the read port (memory_dff),
# and the mapped port then holds an unnamed copy of that register beside the named one. Here
# the arrays become registers word by word, so every register keeps its RTL name. opt_mem_widen
# is left out because it joins the words of an array under the first word's name.
# The first check of synthesis now warns of undriven read-mux inputs in the posted release
# ring. They stand for indexes 48 to 63, above its last entry, which memory_map leaves open in
# any case, and the final check finds none of them.
opt_mem
opt_mem_priority
opt_mem_feedback
opt_clean
memory_share
opt_clean
memory_collect
memory_map
