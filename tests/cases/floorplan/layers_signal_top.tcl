# The settings let the lane's signals use TopMetal1.
set signal_layers {Metal1 TopMetal1}
