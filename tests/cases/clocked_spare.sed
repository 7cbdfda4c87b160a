# A spare flop taken into use: the tie cell on its clock becomes a buffer,
# in a DEF's components or in a netlist
s/^\( *- spare_00_tielo_2 \)sg13g2_tielo /\1sg13g2_buf_1 /
s/^\( *\)sg13g2_tielo spare_00_tielo_2 /\1sg13g2_buf_1 spare_00_tielo_2 /
