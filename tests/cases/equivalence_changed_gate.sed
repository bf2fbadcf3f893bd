/^  INVx[0-9]*_ASAP7_75t_[LR] [^ ]* ($/{
N
s/^  INVx[0-9]*_ASAP7_75t_\([LR]\) \([^ ]*\) (\n    \.Y(bar_release),/  BUFx2_ASAP7_75t_\1 \2 (\n    .Y(bar_release),/
}
