# The mutant that survives sign-off's mutants check: store_accept stuck at 1 in the receive store's
# head update (llr_rx_store).
s/end else if (store_accept && slot_full == {SLOTS{1'b0}}) begin/end else if (1'b1 \&\& slot_full == {SLOTS{1'b0}}) begin/
