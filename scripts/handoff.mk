# Hand-off views under a renamed level's own name

HANDOFF_SCRIPTS := scripts/rename_views.py

handoff_rename = echo "handoff: no rename of $(1) yet"; false
