strash
dch
map -B 0.9
topo
stime -c
upsize -c
dnsize -c
