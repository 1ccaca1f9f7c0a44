# margin of the electrical repair on extracted parasitics, in percent
set eco_margin 10

# edits on the routed database, applied in order
set eco_edits {
  {antenna_diode {u_egress.capture\[45\]} _32965_ B_N}
}
