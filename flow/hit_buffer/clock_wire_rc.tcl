# Clock wires before routing: capacitance of met3 across and met4 up and down, resistance of met5
# across. The leaf trees route on met3 and met4, where their wires were 0.4 times heavier than the
# met5 estimate; three top clock pins then saw 0.155 to 0.191 ns at tt, over 150 ps. The laid
# met5 runs of the trunk and the splits, with the tracks under them kept free, carried about
# 0.22 fF per um routed at ss (the first split: 0.364 pF over 1.66 mm), where the met3 value is
# 0.23 at ss and the met5 one 0.17. Their resistance is met5's, and the leaf nets are too short for
# theirs to matter.
foreach corner $::corners {
  lassign $::layer_rc($corner,met5) h_res
  lassign $::layer_rc($corner,met3) unused h_cap
  lassign $::layer_rc($corner,met4) v_res v_cap
  set_wire_rc -corner $corner -clock -h_resistance $h_res -h_capacitance $h_cap -v_resistance $v_res -v_capacitance $v_cap
}
