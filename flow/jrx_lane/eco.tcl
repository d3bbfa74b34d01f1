# Lane partition ECO

# Edits by hand, made on the routed layout ahead of the repair, as a
# script of OpenROAD commands. There are none.
set hand_edits {}
