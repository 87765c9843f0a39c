# Placed design in which a metal fix drives the otn_lane[0] output inverter from the spare inverter spare_shared1_inv0 (design review D3)
# expect: spares: spare_shared1_inv0 is used: output Y drives _1321_/A
/^ *- _0001_ /s/ ( _1321_ A )//
/^END NETS/i\    - spare_shared1_fix ( spare_shared1_inv0 Y ) ( _1321_ A ) + USE SIGNAL ;
