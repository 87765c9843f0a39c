# Release 1.1's final layout with otn_valid moved 0.384 um east along the south edge
# expect: PLACED \( 147996 96 \)
/- otn_valid + NET/,/PLACED/s/PLACED ( 147612 96 )/PLACED ( 147996 96 )/
