# The first placed component of the top moved north, to ten times its row's height
0,/+ PLACED ( \([0-9]*\) \([0-9]*\) )/s//+ PLACED ( \1 \20 )/
