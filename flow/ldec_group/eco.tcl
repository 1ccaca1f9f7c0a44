# edits on the frozen database, applied in order; none so far
set eco_edits {}
