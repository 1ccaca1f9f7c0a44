# margin of the electrical repair on extracted parasitics, in percent
set eco_margin 10

# edits on the routed database, applied in order; none so far
set eco_edits {}
