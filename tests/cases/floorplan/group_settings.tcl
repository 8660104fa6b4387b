set lanes 4
set core_margin 0.54
