# ho_ready one track higher than the views place it
s/     - y 3361.26$/     - y 3361.68/
