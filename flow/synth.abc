strash
dch
map -B 0.9 {D}
topo
stime -c
buffer -c
upsize -c {D}
dnsize -c {D}
