# Top ECO

# Make no edits by hand. Any go here as a script of OpenROAD commands,
# run on the routed layout ahead of the repair.
set hand_edits {}
