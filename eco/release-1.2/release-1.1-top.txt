# Release 1.1's top (commit 53d21d0) as its release build wrote it: the GDS digest with the write
# dates cleared (scripts/gds_digest.py) and the DEF's SHA-256. The GDS file itself had the SHA-256
# 40c9a7e0cc5ec0deb1fcba647e5366bdb77e43f903af11a37b83d53142a440da, which holds its write time.
gds ef3b77e6c7636b8a89da1df308e67fb4039df2b937ca2f8b4c170628244ddbd0
def d785072e9b2921a247e4783ca48099876f79cf067233e8557c75e081100a8deb
