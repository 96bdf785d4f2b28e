#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_tap_distances.py: distance from each tap to the spare that reads it
# ------------------------------------------------------------------------------

import csv
import re
import sys

design, used_table, taps_table = sys.argv[1:4]
d=open(design).read()
comp=re.search(r'COMPONENTS (\d+) ;(.*?)END COMPONENTS',d,re.S).group(2)
loc={}
for m in re.finditer(r'-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)',comp):
    loc[m.group(1).replace('\\','')]=(int(m.group(3))/1000,int(m.group(4))/1000)
nets=re.search(r'\nNETS (\d+) ;(.*?)END NETS',d,re.S).group(2)
conn={}
for e in nets.split(';'):
    m=re.match(r'\s*-\s+(\S+)',e)
    if not m: continue
    name=m.group(1).replace('\\','')
    head=e.split('+')[0]
    conn[name]=[(a.replace('\\',''),b) for a,b in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)',head)]
used={r[2]:r for r in csv.reader(open(used_table),delimiter='\t') if not r[0].startswith('#')}
for r in csv.reader(open(used_table),delimiter='\t'):
    if r[0].startswith('#'): continue
    if 'DFF' in r[1]: used[r[0]]=r
rows=[]
for r in csv.reader(open(taps_table),delimiter='\t'):
    kind,port,net=r[0],r[1],r[2]
    if kind!='tap': continue
    pins=conn.get(net.replace('\\',''),[])
    base=[loc[i] for i,p in pins if i in loc and i not in used and i!='PIN']
    spares=[(i,loc[i]) for i,p in pins if i in used]
    for i,(x,y) in spares:
        dist=min(abs(x-bx)+abs(y-by) for bx,by in base) if base else float('nan')
        rows.append((port,net,used[i][0],i,dist))
# Manhattan distance from the tap net's nearest base pin to each spare on it
print("%-22s %-14s %-18s %-12s %s" % ("tap", "net", "cell", "spare", "um"))
for row in sorted(rows, key=lambda row: -row[4]):
    print("%-22s %-14s %-18s %-12s %6.1f" % row)
