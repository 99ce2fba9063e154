# ECO
# No ECO has been made to this partition yet, so this file makes no edit.
