# the mapper is renamed, so its three checkers in each lane find no module to bind to
# expect: gating: 26 checkers bound for 38 gates, so the run checked too little
s/^module gmp_mapper$/module gmp_mapper_renamed/
s/^  gmp_mapper u_mapper (/  gmp_mapper_renamed u_mapper (/
