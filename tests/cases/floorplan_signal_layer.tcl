# Lets signals route on TopMetal1
# expect: routing and supply layers
set ::env(MAX_ROUTING_LAYER) TopMetal1
