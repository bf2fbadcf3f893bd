# A mutant of the same line that the fabric port shows: a frame that arrives in an empty store takes the
# other buffer as its head. The proof must find it not equivalent.
s/head <= decide_buffer;/head <= !decide_buffer;/
