# UNPACKED ARRAYS
# Each word of a small unpacked array becomes registers of its own, named after the
# word. Synthesis would otherwise pack the words side by side into one wide memory.
memory_collect
memory_map
