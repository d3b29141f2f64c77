# Written by flow/scripts/top_bumps.tcl from the top's placed layout; make bump-sources copies it
# 63 bumps, 9 by 7 at 50.0 um, first at (24.856, 10.650) um, VDD where row + column is even
# Each bump feeds its own net's M9 straps under a 16.0 um pad
[power]
sources.VDD = [
  ["M9", 31.264, 4.650],
  ["M9", 31.264, 8.650],
  ["M9", 31.264, 12.650],
  ["M9", 31.264, 16.650],
  ["M9", 24.864, 4.650],
  ["M9", 24.864, 8.650],
  ["M9", 24.864, 12.650],
  ["M9", 24.864, 16.650],
  ["M9", 18.464, 4.650],
  ["M9", 18.464, 8.650],
  ["M9", 18.464, 12.650],
  ["M9", 18.464, 16.650],
  ["M9", 127.264, 4.650],
  ["M9", 127.264, 8.650],
  ["M9", 127.264, 12.650],
  ["M9", 127.264, 16.650],
  ["M9", 120.864, 4.650],
  ["M9", 120.864, 8.650],
  ["M9", 120.864, 12.650],
  ["M9", 120.864, 16.650],
  ["M9", 229.664, 4.650],
  ["M9", 229.664, 8.650],
  ["M9", 229.664, 12.650],
  ["M9", 229.664, 16.650],
  ["M9", 223.264, 4.650],
  ["M9", 223.264, 8.650],
  ["M9", 223.264, 12.650],
  ["M9", 223.264, 16.650],
  ["M9", 216.864, 4.650],
  ["M9", 216.864, 8.650],
  ["M9", 216.864, 12.650],
  ["M9", 216.864, 16.650],
  ["M9", 332.064, 4.650],
  ["M9", 332.064, 8.650],
  ["M9", 332.064, 12.650],
  ["M9", 332.064, 16.650],
  ["M9", 325.664, 4.650],
  ["M9", 325.664, 8.650],
  ["M9", 325.664, 12.650],
  ["M9", 325.664, 16.650],
  ["M9", 319.264, 4.650],
  ["M9", 319.264, 8.650],
  ["M9", 319.264, 12.650],
  ["M9", 319.264, 16.650],
  ["M9", 428.064, 4.650],
  ["M9", 428.064, 8.650],
  ["M9", 428.064, 12.650],
  ["M9", 428.064, 16.650],
  ["M9", 421.664, 4.650],
  ["M9", 421.664, 8.650],
  ["M9", 421.664, 12.650],
  ["M9", 421.664, 16.650],
  ["M9", 82.464, 54.650],
  ["M9", 82.464, 58.650],
  ["M9", 82.464, 62.650],
  ["M9", 82.464, 66.650],
  ["M9", 76.064, 54.650],
  ["M9", 76.064, 58.650],
  ["M9", 76.064, 62.650],
  ["M9", 76.064, 66.650],
  ["M9", 69.664, 54.650],
  ["M9", 69.664, 58.650],
  ["M9", 69.664, 62.650],
  ["M9", 69.664, 66.650],
  ["M9", 178.464, 54.650],
  ["M9", 178.464, 58.650],
  ["M9", 178.464, 62.650],
  ["M9", 178.464, 66.650],
  ["M9", 172.064, 54.650],
  ["M9", 172.064, 58.650],
  ["M9", 172.064, 62.650],
  ["M9", 172.064, 66.650],
  ["M9", 280.864, 54.650],
  ["M9", 280.864, 58.650],
  ["M9", 280.864, 62.650],
  ["M9", 280.864, 66.650],
  ["M9", 274.464, 54.650],
  ["M9", 274.464, 58.650],
  ["M9", 274.464, 62.650],
  ["M9", 274.464, 66.650],
  ["M9", 268.064, 54.650],
  ["M9", 268.064, 58.650],
  ["M9", 268.064, 62.650],
  ["M9", 268.064, 66.650],
  ["M9", 376.864, 54.650],
  ["M9", 376.864, 58.650],
  ["M9", 376.864, 62.650],
  ["M9", 376.864, 66.650],
  ["M9", 370.464, 54.650],
  ["M9", 370.464, 58.650],
  ["M9", 370.464, 62.650],
  ["M9", 370.464, 66.650],
  ["M9", 31.264, 104.650],
  ["M9", 31.264, 108.650],
  ["M9", 31.264, 112.650],
  ["M9", 31.264, 116.650],
  ["M9", 24.864, 104.650],
  ["M9", 24.864, 108.650],
  ["M9", 24.864, 112.650],
  ["M9", 24.864, 116.650],
  ["M9", 18.464, 104.650],
  ["M9", 18.464, 108.650],
  ["M9", 18.464, 112.650],
  ["M9", 18.464, 116.650],
  ["M9", 127.264, 104.650],
  ["M9", 127.264, 108.650],
  ["M9", 127.264, 112.650],
  ["M9", 127.264, 116.650],
  ["M9", 120.864, 104.650],
  ["M9", 120.864, 108.650],
  ["M9", 120.864, 112.650],
  ["M9", 120.864, 116.650],
  ["M9", 229.664, 104.650],
  ["M9", 229.664, 108.650],
  ["M9", 229.664, 112.650],
  ["M9", 229.664, 116.650],
  ["M9", 223.264, 104.650],
  ["M9", 223.264, 108.650],
  ["M9", 223.264, 112.650],
  ["M9", 223.264, 116.650],
  ["M9", 216.864, 104.650],
  ["M9", 216.864, 108.650],
  ["M9", 216.864, 112.650],
  ["M9", 216.864, 116.650],
  ["M9", 332.064, 104.650],
  ["M9", 332.064, 108.650],
  ["M9", 332.064, 112.650],
  ["M9", 332.064, 116.650],
  ["M9", 325.664, 104.650],
  ["M9", 325.664, 108.650],
  ["M9", 325.664, 112.650],
  ["M9", 325.664, 116.650],
  ["M9", 319.264, 104.650],
  ["M9", 319.264, 108.650],
  ["M9", 319.264, 112.650],
  ["M9", 319.264, 116.650],
  ["M9", 428.064, 104.650],
  ["M9", 428.064, 108.650],
  ["M9", 428.064, 112.650],
  ["M9", 428.064, 116.650],
  ["M9", 421.664, 104.650],
  ["M9", 421.664, 108.650],
  ["M9", 421.664, 112.650],
  ["M9", 421.664, 116.650],
  ["M9", 82.464, 154.650],
  ["M9", 82.464, 158.650],
  ["M9", 82.464, 162.650],
  ["M9", 82.464, 166.650],
  ["M9", 76.064, 154.650],
  ["M9", 76.064, 158.650],
  ["M9", 76.064, 162.650],
  ["M9", 76.064, 166.650],
  ["M9", 69.664, 154.650],
  ["M9", 69.664, 158.650],
  ["M9", 69.664, 162.650],
  ["M9", 69.664, 166.650],
  ["M9", 178.464, 154.650],
  ["M9", 178.464, 158.650],
  ["M9", 178.464, 162.650],
  ["M9", 178.464, 166.650],
  ["M9", 172.064, 154.650],
  ["M9", 172.064, 158.650],
  ["M9", 172.064, 162.650],
  ["M9", 172.064, 166.650],
  ["M9", 280.864, 154.650],
  ["M9", 280.864, 158.650],
  ["M9", 280.864, 162.650],
  ["M9", 280.864, 166.650],
  ["M9", 274.464, 154.650],
  ["M9", 274.464, 158.650],
  ["M9", 274.464, 162.650],
  ["M9", 274.464, 166.650],
  ["M9", 268.064, 154.650],
  ["M9", 268.064, 158.650],
  ["M9", 268.064, 162.650],
  ["M9", 268.064, 166.650],
  ["M9", 376.864, 154.650],
  ["M9", 376.864, 158.650],
  ["M9", 376.864, 162.650],
  ["M9", 376.864, 166.650],
  ["M9", 370.464, 154.650],
  ["M9", 370.464, 158.650],
  ["M9", 370.464, 162.650],
  ["M9", 370.464, 166.650],
  ["M9", 31.264, 204.650],
  ["M9", 31.264, 208.650],
  ["M9", 31.264, 212.650],
  ["M9", 31.264, 216.650],
  ["M9", 24.864, 204.650],
  ["M9", 24.864, 208.650],
  ["M9", 24.864, 212.650],
  ["M9", 24.864, 216.650],
  ["M9", 18.464, 204.650],
  ["M9", 18.464, 208.650],
  ["M9", 18.464, 212.650],
  ["M9", 18.464, 216.650],
  ["M9", 127.264, 204.650],
  ["M9", 127.264, 208.650],
  ["M9", 127.264, 212.650],
  ["M9", 127.264, 216.650],
  ["M9", 120.864, 204.650],
  ["M9", 120.864, 208.650],
  ["M9", 120.864, 212.650],
  ["M9", 120.864, 216.650],
  ["M9", 229.664, 204.650],
  ["M9", 229.664, 208.650],
  ["M9", 229.664, 212.650],
  ["M9", 229.664, 216.650],
  ["M9", 223.264, 204.650],
  ["M9", 223.264, 208.650],
  ["M9", 223.264, 212.650],
  ["M9", 223.264, 216.650],
  ["M9", 216.864, 204.650],
  ["M9", 216.864, 208.650],
  ["M9", 216.864, 212.650],
  ["M9", 216.864, 216.650],
  ["M9", 332.064, 204.650],
  ["M9", 332.064, 208.650],
  ["M9", 332.064, 212.650],
  ["M9", 332.064, 216.650],
  ["M9", 325.664, 204.650],
  ["M9", 325.664, 208.650],
  ["M9", 325.664, 212.650],
  ["M9", 325.664, 216.650],
  ["M9", 319.264, 204.650],
  ["M9", 319.264, 208.650],
  ["M9", 319.264, 212.650],
  ["M9", 319.264, 216.650],
  ["M9", 428.064, 204.650],
  ["M9", 428.064, 208.650],
  ["M9", 428.064, 212.650],
  ["M9", 428.064, 216.650],
  ["M9", 421.664, 204.650],
  ["M9", 421.664, 208.650],
  ["M9", 421.664, 212.650],
  ["M9", 421.664, 216.650],
  ["M9", 82.464, 254.650],
  ["M9", 82.464, 258.650],
  ["M9", 82.464, 262.650],
  ["M9", 82.464, 266.650],
  ["M9", 76.064, 254.650],
  ["M9", 76.064, 258.650],
  ["M9", 76.064, 262.650],
  ["M9", 76.064, 266.650],
  ["M9", 69.664, 254.650],
  ["M9", 69.664, 258.650],
  ["M9", 69.664, 262.650],
  ["M9", 69.664, 266.650],
  ["M9", 178.464, 254.650],
  ["M9", 178.464, 258.650],
  ["M9", 178.464, 262.650],
  ["M9", 178.464, 266.650],
  ["M9", 172.064, 254.650],
  ["M9", 172.064, 258.650],
  ["M9", 172.064, 262.650],
  ["M9", 172.064, 266.650],
  ["M9", 280.864, 254.650],
  ["M9", 280.864, 258.650],
  ["M9", 280.864, 262.650],
  ["M9", 280.864, 266.650],
  ["M9", 274.464, 254.650],
  ["M9", 274.464, 258.650],
  ["M9", 274.464, 262.650],
  ["M9", 274.464, 266.650],
  ["M9", 268.064, 254.650],
  ["M9", 268.064, 258.650],
  ["M9", 268.064, 262.650],
  ["M9", 268.064, 266.650],
  ["M9", 376.864, 254.650],
  ["M9", 376.864, 258.650],
  ["M9", 376.864, 262.650],
  ["M9", 376.864, 266.650],
  ["M9", 370.464, 254.650],
  ["M9", 370.464, 258.650],
  ["M9", 370.464, 262.650],
  ["M9", 370.464, 266.650],
  ["M9", 31.264, 304.650],
  ["M9", 31.264, 308.650],
  ["M9", 31.264, 312.650],
  ["M9", 31.264, 316.650],
  ["M9", 24.864, 304.650],
  ["M9", 24.864, 308.650],
  ["M9", 24.864, 312.650],
  ["M9", 24.864, 316.650],
  ["M9", 18.464, 304.650],
  ["M9", 18.464, 308.650],
  ["M9", 18.464, 312.650],
  ["M9", 18.464, 316.650],
  ["M9", 127.264, 304.650],
  ["M9", 127.264, 308.650],
  ["M9", 127.264, 312.650],
  ["M9", 127.264, 316.650],
  ["M9", 120.864, 304.650],
  ["M9", 120.864, 308.650],
  ["M9", 120.864, 312.650],
  ["M9", 120.864, 316.650],
  ["M9", 229.664, 304.650],
  ["M9", 229.664, 308.650],
  ["M9", 229.664, 312.650],
  ["M9", 229.664, 316.650],
  ["M9", 223.264, 304.650],
  ["M9", 223.264, 308.650],
  ["M9", 223.264, 312.650],
  ["M9", 223.264, 316.650],
  ["M9", 216.864, 304.650],
  ["M9", 216.864, 308.650],
  ["M9", 216.864, 312.650],
  ["M9", 216.864, 316.650],
  ["M9", 332.064, 304.650],
  ["M9", 332.064, 308.650],
  ["M9", 332.064, 312.650],
  ["M9", 332.064, 316.650],
  ["M9", 325.664, 304.650],
  ["M9", 325.664, 308.650],
  ["M9", 325.664, 312.650],
  ["M9", 325.664, 316.650],
  ["M9", 319.264, 304.650],
  ["M9", 319.264, 308.650],
  ["M9", 319.264, 312.650],
  ["M9", 319.264, 316.650],
  ["M9", 428.064, 304.650],
  ["M9", 428.064, 308.650],
  ["M9", 428.064, 312.650],
  ["M9", 428.064, 316.650],
  ["M9", 421.664, 304.650],
  ["M9", 421.664, 308.650],
  ["M9", 421.664, 312.650],
  ["M9", 421.664, 316.650],
]
sources.VSS = [
  ["M9", 79.264, 4.650],
  ["M9", 79.264, 8.650],
  ["M9", 79.264, 12.650],
  ["M9", 79.264, 16.650],
  ["M9", 72.864, 4.650],
  ["M9", 72.864, 8.650],
  ["M9", 72.864, 12.650],
  ["M9", 72.864, 16.650],
  ["M9", 181.664, 4.650],
  ["M9", 181.664, 8.650],
  ["M9", 181.664, 12.650],
  ["M9", 181.664, 16.650],
  ["M9", 175.264, 4.650],
  ["M9", 175.264, 8.650],
  ["M9", 175.264, 12.650],
  ["M9", 175.264, 16.650],
  ["M9", 168.864, 4.650],
  ["M9", 168.864, 8.650],
  ["M9", 168.864, 12.650],
  ["M9", 168.864, 16.650],
  ["M9", 277.664, 4.650],
  ["M9", 277.664, 8.650],
  ["M9", 277.664, 12.650],
  ["M9", 277.664, 16.650],
  ["M9", 271.264, 4.650],
  ["M9", 271.264, 8.650],
  ["M9", 271.264, 12.650],
  ["M9", 271.264, 16.650],
  ["M9", 380.064, 4.650],
  ["M9", 380.064, 8.650],
  ["M9", 380.064, 12.650],
  ["M9", 380.064, 16.650],
  ["M9", 373.664, 4.650],
  ["M9", 373.664, 8.650],
  ["M9", 373.664, 12.650],
  ["M9", 373.664, 16.650],
  ["M9", 367.264, 4.650],
  ["M9", 367.264, 8.650],
  ["M9", 367.264, 12.650],
  ["M9", 367.264, 16.650],
  ["M9", 28.064, 54.650],
  ["M9", 28.064, 58.650],
  ["M9", 28.064, 62.650],
  ["M9", 28.064, 66.650],
  ["M9", 21.664, 54.650],
  ["M9", 21.664, 58.650],
  ["M9", 21.664, 62.650],
  ["M9", 21.664, 66.650],
  ["M9", 130.464, 54.650],
  ["M9", 130.464, 58.650],
  ["M9", 130.464, 62.650],
  ["M9", 130.464, 66.650],
  ["M9", 124.064, 54.650],
  ["M9", 124.064, 58.650],
  ["M9", 124.064, 62.650],
  ["M9", 124.064, 66.650],
  ["M9", 117.664, 54.650],
  ["M9", 117.664, 58.650],
  ["M9", 117.664, 62.650],
  ["M9", 117.664, 66.650],
  ["M9", 226.464, 54.650],
  ["M9", 226.464, 58.650],
  ["M9", 226.464, 62.650],
  ["M9", 226.464, 66.650],
  ["M9", 220.064, 54.650],
  ["M9", 220.064, 58.650],
  ["M9", 220.064, 62.650],
  ["M9", 220.064, 66.650],
  ["M9", 328.864, 54.650],
  ["M9", 328.864, 58.650],
  ["M9", 328.864, 62.650],
  ["M9", 328.864, 66.650],
  ["M9", 322.464, 54.650],
  ["M9", 322.464, 58.650],
  ["M9", 322.464, 62.650],
  ["M9", 322.464, 66.650],
  ["M9", 431.264, 54.650],
  ["M9", 431.264, 58.650],
  ["M9", 431.264, 62.650],
  ["M9", 431.264, 66.650],
  ["M9", 424.864, 54.650],
  ["M9", 424.864, 58.650],
  ["M9", 424.864, 62.650],
  ["M9", 424.864, 66.650],
  ["M9", 418.464, 54.650],
  ["M9", 418.464, 58.650],
  ["M9", 418.464, 62.650],
  ["M9", 418.464, 66.650],
  ["M9", 79.264, 104.650],
  ["M9", 79.264, 108.650],
  ["M9", 79.264, 112.650],
  ["M9", 79.264, 116.650],
  ["M9", 72.864, 104.650],
  ["M9", 72.864, 108.650],
  ["M9", 72.864, 112.650],
  ["M9", 72.864, 116.650],
  ["M9", 181.664, 104.650],
  ["M9", 181.664, 108.650],
  ["M9", 181.664, 112.650],
  ["M9", 181.664, 116.650],
  ["M9", 175.264, 104.650],
  ["M9", 175.264, 108.650],
  ["M9", 175.264, 112.650],
  ["M9", 175.264, 116.650],
  ["M9", 168.864, 104.650],
  ["M9", 168.864, 108.650],
  ["M9", 168.864, 112.650],
  ["M9", 168.864, 116.650],
  ["M9", 277.664, 104.650],
  ["M9", 277.664, 108.650],
  ["M9", 277.664, 112.650],
  ["M9", 277.664, 116.650],
  ["M9", 271.264, 104.650],
  ["M9", 271.264, 108.650],
  ["M9", 271.264, 112.650],
  ["M9", 271.264, 116.650],
  ["M9", 380.064, 104.650],
  ["M9", 380.064, 108.650],
  ["M9", 380.064, 112.650],
  ["M9", 380.064, 116.650],
  ["M9", 373.664, 104.650],
  ["M9", 373.664, 108.650],
  ["M9", 373.664, 112.650],
  ["M9", 373.664, 116.650],
  ["M9", 367.264, 104.650],
  ["M9", 367.264, 108.650],
  ["M9", 367.264, 112.650],
  ["M9", 367.264, 116.650],
  ["M9", 28.064, 154.650],
  ["M9", 28.064, 158.650],
  ["M9", 28.064, 162.650],
  ["M9", 28.064, 166.650],
  ["M9", 21.664, 154.650],
  ["M9", 21.664, 158.650],
  ["M9", 21.664, 162.650],
  ["M9", 21.664, 166.650],
  ["M9", 130.464, 154.650],
  ["M9", 130.464, 158.650],
  ["M9", 130.464, 162.650],
  ["M9", 130.464, 166.650],
  ["M9", 124.064, 154.650],
  ["M9", 124.064, 158.650],
  ["M9", 124.064, 162.650],
  ["M9", 124.064, 166.650],
  ["M9", 117.664, 154.650],
  ["M9", 117.664, 158.650],
  ["M9", 117.664, 162.650],
  ["M9", 117.664, 166.650],
  ["M9", 226.464, 154.650],
  ["M9", 226.464, 158.650],
  ["M9", 226.464, 162.650],
  ["M9", 226.464, 166.650],
  ["M9", 220.064, 154.650],
  ["M9", 220.064, 158.650],
  ["M9", 220.064, 162.650],
  ["M9", 220.064, 166.650],
  ["M9", 328.864, 154.650],
  ["M9", 328.864, 158.650],
  ["M9", 328.864, 162.650],
  ["M9", 328.864, 166.650],
  ["M9", 322.464, 154.650],
  ["M9", 322.464, 158.650],
  ["M9", 322.464, 162.650],
  ["M9", 322.464, 166.650],
  ["M9", 431.264, 154.650],
  ["M9", 431.264, 158.650],
  ["M9", 431.264, 162.650],
  ["M9", 431.264, 166.650],
  ["M9", 424.864, 154.650],
  ["M9", 424.864, 158.650],
  ["M9", 424.864, 162.650],
  ["M9", 424.864, 166.650],
  ["M9", 418.464, 154.650],
  ["M9", 418.464, 158.650],
  ["M9", 418.464, 162.650],
  ["M9", 418.464, 166.650],
  ["M9", 79.264, 204.650],
  ["M9", 79.264, 208.650],
  ["M9", 79.264, 212.650],
  ["M9", 79.264, 216.650],
  ["M9", 72.864, 204.650],
  ["M9", 72.864, 208.650],
  ["M9", 72.864, 212.650],
  ["M9", 72.864, 216.650],
  ["M9", 181.664, 204.650],
  ["M9", 181.664, 208.650],
  ["M9", 181.664, 212.650],
  ["M9", 181.664, 216.650],
  ["M9", 175.264, 204.650],
  ["M9", 175.264, 208.650],
  ["M9", 175.264, 212.650],
  ["M9", 175.264, 216.650],
  ["M9", 168.864, 204.650],
  ["M9", 168.864, 208.650],
  ["M9", 168.864, 212.650],
  ["M9", 168.864, 216.650],
  ["M9", 277.664, 204.650],
  ["M9", 277.664, 208.650],
  ["M9", 277.664, 212.650],
  ["M9", 277.664, 216.650],
  ["M9", 271.264, 204.650],
  ["M9", 271.264, 208.650],
  ["M9", 271.264, 212.650],
  ["M9", 271.264, 216.650],
  ["M9", 380.064, 204.650],
  ["M9", 380.064, 208.650],
  ["M9", 380.064, 212.650],
  ["M9", 380.064, 216.650],
  ["M9", 373.664, 204.650],
  ["M9", 373.664, 208.650],
  ["M9", 373.664, 212.650],
  ["M9", 373.664, 216.650],
  ["M9", 367.264, 204.650],
  ["M9", 367.264, 208.650],
  ["M9", 367.264, 212.650],
  ["M9", 367.264, 216.650],
  ["M9", 28.064, 254.650],
  ["M9", 28.064, 258.650],
  ["M9", 28.064, 262.650],
  ["M9", 28.064, 266.650],
  ["M9", 21.664, 254.650],
  ["M9", 21.664, 258.650],
  ["M9", 21.664, 262.650],
  ["M9", 21.664, 266.650],
  ["M9", 130.464, 254.650],
  ["M9", 130.464, 258.650],
  ["M9", 130.464, 262.650],
  ["M9", 130.464, 266.650],
  ["M9", 124.064, 254.650],
  ["M9", 124.064, 258.650],
  ["M9", 124.064, 262.650],
  ["M9", 124.064, 266.650],
  ["M9", 117.664, 254.650],
  ["M9", 117.664, 258.650],
  ["M9", 117.664, 262.650],
  ["M9", 117.664, 266.650],
  ["M9", 226.464, 254.650],
  ["M9", 226.464, 258.650],
  ["M9", 226.464, 262.650],
  ["M9", 226.464, 266.650],
  ["M9", 220.064, 254.650],
  ["M9", 220.064, 258.650],
  ["M9", 220.064, 262.650],
  ["M9", 220.064, 266.650],
  ["M9", 328.864, 254.650],
  ["M9", 328.864, 258.650],
  ["M9", 328.864, 262.650],
  ["M9", 328.864, 266.650],
  ["M9", 322.464, 254.650],
  ["M9", 322.464, 258.650],
  ["M9", 322.464, 262.650],
  ["M9", 322.464, 266.650],
  ["M9", 431.264, 254.650],
  ["M9", 431.264, 258.650],
  ["M9", 431.264, 262.650],
  ["M9", 431.264, 266.650],
  ["M9", 424.864, 254.650],
  ["M9", 424.864, 258.650],
  ["M9", 424.864, 262.650],
  ["M9", 424.864, 266.650],
  ["M9", 418.464, 254.650],
  ["M9", 418.464, 258.650],
  ["M9", 418.464, 262.650],
  ["M9", 418.464, 266.650],
  ["M9", 79.264, 304.650],
  ["M9", 79.264, 308.650],
  ["M9", 79.264, 312.650],
  ["M9", 79.264, 316.650],
  ["M9", 72.864, 304.650],
  ["M9", 72.864, 308.650],
  ["M9", 72.864, 312.650],
  ["M9", 72.864, 316.650],
  ["M9", 181.664, 304.650],
  ["M9", 181.664, 308.650],
  ["M9", 181.664, 312.650],
  ["M9", 181.664, 316.650],
  ["M9", 175.264, 304.650],
  ["M9", 175.264, 308.650],
  ["M9", 175.264, 312.650],
  ["M9", 175.264, 316.650],
  ["M9", 168.864, 304.650],
  ["M9", 168.864, 308.650],
  ["M9", 168.864, 312.650],
  ["M9", 168.864, 316.650],
  ["M9", 277.664, 304.650],
  ["M9", 277.664, 308.650],
  ["M9", 277.664, 312.650],
  ["M9", 277.664, 316.650],
  ["M9", 271.264, 304.650],
  ["M9", 271.264, 308.650],
  ["M9", 271.264, 312.650],
  ["M9", 271.264, 316.650],
  ["M9", 380.064, 304.650],
  ["M9", 380.064, 308.650],
  ["M9", 380.064, 312.650],
  ["M9", 380.064, 316.650],
  ["M9", 373.664, 304.650],
  ["M9", 373.664, 308.650],
  ["M9", 373.664, 312.650],
  ["M9", 373.664, 316.650],
  ["M9", 367.264, 304.650],
  ["M9", 367.264, 308.650],
  ["M9", 367.264, 312.650],
  ["M9", 367.264, 316.650],
]
