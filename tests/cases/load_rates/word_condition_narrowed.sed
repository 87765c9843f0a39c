# the gearbox word's load condition loses emit_count, so count words leave the idle value
# expect: load_rates: .*u_gearbox\.u_load_rates\.u_word: [1-9][0-9]* cycles left the idle value
s/\.load(emit_single | emit_double | emit_count), \.value(word)/.load(emit_single | emit_double), .value(word)/
