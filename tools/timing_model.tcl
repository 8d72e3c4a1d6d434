# Router settings for timing models

# Time each gate input on its own. With joint inputs on (the router's
# default), two inputs of one gate that carry the same transition are taken
# as switching together, which shortens early delays (a22oi fall by 27 ps at
# the slow corner) where sign-off's OpenSTA uses the single-input tables.
set_joint_inputs 0
