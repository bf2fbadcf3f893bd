# ECO
# Paths through the patch are repaired where they miss these margins, in ps. ECO_SETUP_MARGIN and
# ECO_HOLD_MARGIN raise them to try the repair on a layout that needs none.
set eco_touched_setup_margin [from_environment ECO_SETUP_MARGIN 10]
set eco_touched_hold_margin [from_environment ECO_HOLD_MARGIN 5]
