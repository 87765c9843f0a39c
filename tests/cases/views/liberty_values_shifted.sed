# Puts a 1 in front of the first entry of every table of the slow model, so that it disagrees with the block by 100 ps or more
# expect: differs? from the flat block beyond
s/^\( *values("\)\([0-9]\)/\11\2/
