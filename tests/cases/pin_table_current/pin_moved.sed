# ho_ready one track higher than the views place it
s/     - y 3389.82$/     - y 3390.24/
