# ECO
# No ECO has been made to the top yet, so this file makes no edit.
