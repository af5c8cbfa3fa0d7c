# The func period is cut by 100 ps, which takes the base's loop slack of
# 130 ps under the 100 ps that the loop must keep.
s/{func 943 shift 10000}/{func 843 shift 10000}/
