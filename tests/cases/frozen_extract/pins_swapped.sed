# Release 1.2's final layout with otn_data[95] and otn_data[94] swapped in their order along the south edge
# expect: ^> +\+ PLACED \( 128028 96 \) N ;
/- otn_data\[95\] + NET/,/PLACED/s/PLACED ( 127644 96 )/PLACED ( 128028 96 )/
/- otn_data\[94\] + NET/,/PLACED/s/PLACED ( 128028 96 )/PLACED ( 127644 96 )/
