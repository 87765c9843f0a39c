# Turns every hold check of the slow model into a setup check, as a model written without hold arcs would stand
# expect: the tt model's arcs differ from the ss model's
s/timing_type : hold_rising;/timing_type : setup_rising;/
