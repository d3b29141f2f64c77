# Written by flow/scripts/top_bumps.tcl from the top's placed layout; make bump-sources copies it
# 63 bumps, 9 by 7 at 50.0 um, first at (23.992, 9.975) um, VDD where row + column is even
# Each bump feeds its own net's M9 straps under a 16.0 um pad
[power]
sources.VDD = [
  ["M9", 31.264, 3.975],
  ["M9", 31.264, 7.975],
  ["M9", 31.264, 11.975],
  ["M9", 31.264, 15.975],
  ["M9", 24.864, 3.975],
  ["M9", 24.864, 7.975],
  ["M9", 24.864, 11.975],
  ["M9", 24.864, 15.975],
  ["M9", 18.464, 3.975],
  ["M9", 18.464, 7.975],
  ["M9", 18.464, 11.975],
  ["M9", 18.464, 15.975],
  ["M9", 127.264, 3.975],
  ["M9", 127.264, 7.975],
  ["M9", 127.264, 11.975],
  ["M9", 127.264, 15.975],
  ["M9", 120.864, 3.975],
  ["M9", 120.864, 7.975],
  ["M9", 120.864, 11.975],
  ["M9", 120.864, 15.975],
  ["M9", 229.664, 3.975],
  ["M9", 229.664, 7.975],
  ["M9", 229.664, 11.975],
  ["M9", 229.664, 15.975],
  ["M9", 223.264, 3.975],
  ["M9", 223.264, 7.975],
  ["M9", 223.264, 11.975],
  ["M9", 223.264, 15.975],
  ["M9", 216.864, 3.975],
  ["M9", 216.864, 7.975],
  ["M9", 216.864, 11.975],
  ["M9", 216.864, 15.975],
  ["M9", 325.664, 3.975],
  ["M9", 325.664, 7.975],
  ["M9", 325.664, 11.975],
  ["M9", 325.664, 15.975],
  ["M9", 319.264, 3.975],
  ["M9", 319.264, 7.975],
  ["M9", 319.264, 11.975],
  ["M9", 319.264, 15.975],
  ["M9", 428.064, 3.975],
  ["M9", 428.064, 7.975],
  ["M9", 428.064, 11.975],
  ["M9", 428.064, 15.975],
  ["M9", 421.664, 3.975],
  ["M9", 421.664, 7.975],
  ["M9", 421.664, 11.975],
  ["M9", 421.664, 15.975],
  ["M9", 76.064, 53.975],
  ["M9", 76.064, 57.975],
  ["M9", 76.064, 61.975],
  ["M9", 76.064, 65.975],
  ["M9", 69.664, 53.975],
  ["M9", 69.664, 57.975],
  ["M9", 69.664, 61.975],
  ["M9", 69.664, 65.975],
  ["M9", 178.464, 53.975],
  ["M9", 178.464, 57.975],
  ["M9", 178.464, 61.975],
  ["M9", 178.464, 65.975],
  ["M9", 172.064, 53.975],
  ["M9", 172.064, 57.975],
  ["M9", 172.064, 61.975],
  ["M9", 172.064, 65.975],
  ["M9", 280.864, 53.975],
  ["M9", 280.864, 57.975],
  ["M9", 280.864, 61.975],
  ["M9", 280.864, 65.975],
  ["M9", 274.464, 53.975],
  ["M9", 274.464, 57.975],
  ["M9", 274.464, 61.975],
  ["M9", 274.464, 65.975],
  ["M9", 268.064, 53.975],
  ["M9", 268.064, 57.975],
  ["M9", 268.064, 61.975],
  ["M9", 268.064, 65.975],
  ["M9", 376.864, 53.975],
  ["M9", 376.864, 57.975],
  ["M9", 376.864, 61.975],
  ["M9", 376.864, 65.975],
  ["M9", 370.464, 53.975],
  ["M9", 370.464, 57.975],
  ["M9", 370.464, 61.975],
  ["M9", 370.464, 65.975],
  ["M9", 31.264, 103.975],
  ["M9", 31.264, 107.975],
  ["M9", 31.264, 111.975],
  ["M9", 31.264, 115.975],
  ["M9", 24.864, 103.975],
  ["M9", 24.864, 107.975],
  ["M9", 24.864, 111.975],
  ["M9", 24.864, 115.975],
  ["M9", 18.464, 103.975],
  ["M9", 18.464, 107.975],
  ["M9", 18.464, 111.975],
  ["M9", 18.464, 115.975],
  ["M9", 127.264, 103.975],
  ["M9", 127.264, 107.975],
  ["M9", 127.264, 111.975],
  ["M9", 127.264, 115.975],
  ["M9", 120.864, 103.975],
  ["M9", 120.864, 107.975],
  ["M9", 120.864, 111.975],
  ["M9", 120.864, 115.975],
  ["M9", 229.664, 103.975],
  ["M9", 229.664, 107.975],
  ["M9", 229.664, 111.975],
  ["M9", 229.664, 115.975],
  ["M9", 223.264, 103.975],
  ["M9", 223.264, 107.975],
  ["M9", 223.264, 111.975],
  ["M9", 223.264, 115.975],
  ["M9", 216.864, 103.975],
  ["M9", 216.864, 107.975],
  ["M9", 216.864, 111.975],
  ["M9", 216.864, 115.975],
  ["M9", 325.664, 103.975],
  ["M9", 325.664, 107.975],
  ["M9", 325.664, 111.975],
  ["M9", 325.664, 115.975],
  ["M9", 319.264, 103.975],
  ["M9", 319.264, 107.975],
  ["M9", 319.264, 111.975],
  ["M9", 319.264, 115.975],
  ["M9", 428.064, 103.975],
  ["M9", 428.064, 107.975],
  ["M9", 428.064, 111.975],
  ["M9", 428.064, 115.975],
  ["M9", 421.664, 103.975],
  ["M9", 421.664, 107.975],
  ["M9", 421.664, 111.975],
  ["M9", 421.664, 115.975],
  ["M9", 76.064, 153.975],
  ["M9", 76.064, 157.975],
  ["M9", 76.064, 161.975],
  ["M9", 76.064, 165.975],
  ["M9", 69.664, 153.975],
  ["M9", 69.664, 157.975],
  ["M9", 69.664, 161.975],
  ["M9", 69.664, 165.975],
  ["M9", 178.464, 153.975],
  ["M9", 178.464, 157.975],
  ["M9", 178.464, 161.975],
  ["M9", 178.464, 165.975],
  ["M9", 172.064, 153.975],
  ["M9", 172.064, 157.975],
  ["M9", 172.064, 161.975],
  ["M9", 172.064, 165.975],
  ["M9", 280.864, 153.975],
  ["M9", 280.864, 157.975],
  ["M9", 280.864, 161.975],
  ["M9", 280.864, 165.975],
  ["M9", 274.464, 153.975],
  ["M9", 274.464, 157.975],
  ["M9", 274.464, 161.975],
  ["M9", 274.464, 165.975],
  ["M9", 268.064, 153.975],
  ["M9", 268.064, 157.975],
  ["M9", 268.064, 161.975],
  ["M9", 268.064, 165.975],
  ["M9", 376.864, 153.975],
  ["M9", 376.864, 157.975],
  ["M9", 376.864, 161.975],
  ["M9", 376.864, 165.975],
  ["M9", 370.464, 153.975],
  ["M9", 370.464, 157.975],
  ["M9", 370.464, 161.975],
  ["M9", 370.464, 165.975],
  ["M9", 31.264, 203.975],
  ["M9", 31.264, 207.975],
  ["M9", 31.264, 211.975],
  ["M9", 31.264, 215.975],
  ["M9", 24.864, 203.975],
  ["M9", 24.864, 207.975],
  ["M9", 24.864, 211.975],
  ["M9", 24.864, 215.975],
  ["M9", 18.464, 203.975],
  ["M9", 18.464, 207.975],
  ["M9", 18.464, 211.975],
  ["M9", 18.464, 215.975],
  ["M9", 127.264, 203.975],
  ["M9", 127.264, 207.975],
  ["M9", 127.264, 211.975],
  ["M9", 127.264, 215.975],
  ["M9", 120.864, 203.975],
  ["M9", 120.864, 207.975],
  ["M9", 120.864, 211.975],
  ["M9", 120.864, 215.975],
  ["M9", 229.664, 203.975],
  ["M9", 229.664, 207.975],
  ["M9", 229.664, 211.975],
  ["M9", 229.664, 215.975],
  ["M9", 223.264, 203.975],
  ["M9", 223.264, 207.975],
  ["M9", 223.264, 211.975],
  ["M9", 223.264, 215.975],
  ["M9", 216.864, 203.975],
  ["M9", 216.864, 207.975],
  ["M9", 216.864, 211.975],
  ["M9", 216.864, 215.975],
  ["M9", 325.664, 203.975],
  ["M9", 325.664, 207.975],
  ["M9", 325.664, 211.975],
  ["M9", 325.664, 215.975],
  ["M9", 319.264, 203.975],
  ["M9", 319.264, 207.975],
  ["M9", 319.264, 211.975],
  ["M9", 319.264, 215.975],
  ["M9", 428.064, 203.975],
  ["M9", 428.064, 207.975],
  ["M9", 428.064, 211.975],
  ["M9", 428.064, 215.975],
  ["M9", 421.664, 203.975],
  ["M9", 421.664, 207.975],
  ["M9", 421.664, 211.975],
  ["M9", 421.664, 215.975],
  ["M9", 76.064, 253.975],
  ["M9", 76.064, 257.975],
  ["M9", 76.064, 261.975],
  ["M9", 76.064, 265.975],
  ["M9", 69.664, 253.975],
  ["M9", 69.664, 257.975],
  ["M9", 69.664, 261.975],
  ["M9", 69.664, 265.975],
  ["M9", 178.464, 253.975],
  ["M9", 178.464, 257.975],
  ["M9", 178.464, 261.975],
  ["M9", 178.464, 265.975],
  ["M9", 172.064, 253.975],
  ["M9", 172.064, 257.975],
  ["M9", 172.064, 261.975],
  ["M9", 172.064, 265.975],
  ["M9", 280.864, 253.975],
  ["M9", 280.864, 257.975],
  ["M9", 280.864, 261.975],
  ["M9", 280.864, 265.975],
  ["M9", 274.464, 253.975],
  ["M9", 274.464, 257.975],
  ["M9", 274.464, 261.975],
  ["M9", 274.464, 265.975],
  ["M9", 268.064, 253.975],
  ["M9", 268.064, 257.975],
  ["M9", 268.064, 261.975],
  ["M9", 268.064, 265.975],
  ["M9", 376.864, 253.975],
  ["M9", 376.864, 257.975],
  ["M9", 376.864, 261.975],
  ["M9", 376.864, 265.975],
  ["M9", 370.464, 253.975],
  ["M9", 370.464, 257.975],
  ["M9", 370.464, 261.975],
  ["M9", 370.464, 265.975],
  ["M9", 31.264, 303.975],
  ["M9", 31.264, 307.975],
  ["M9", 31.264, 311.975],
  ["M9", 31.264, 315.975],
  ["M9", 24.864, 303.975],
  ["M9", 24.864, 307.975],
  ["M9", 24.864, 311.975],
  ["M9", 24.864, 315.975],
  ["M9", 18.464, 303.975],
  ["M9", 18.464, 307.975],
  ["M9", 18.464, 311.975],
  ["M9", 18.464, 315.975],
  ["M9", 127.264, 303.975],
  ["M9", 127.264, 307.975],
  ["M9", 127.264, 311.975],
  ["M9", 127.264, 315.975],
  ["M9", 120.864, 303.975],
  ["M9", 120.864, 307.975],
  ["M9", 120.864, 311.975],
  ["M9", 120.864, 315.975],
  ["M9", 229.664, 303.975],
  ["M9", 229.664, 307.975],
  ["M9", 229.664, 311.975],
  ["M9", 229.664, 315.975],
  ["M9", 223.264, 303.975],
  ["M9", 223.264, 307.975],
  ["M9", 223.264, 311.975],
  ["M9", 223.264, 315.975],
  ["M9", 216.864, 303.975],
  ["M9", 216.864, 307.975],
  ["M9", 216.864, 311.975],
  ["M9", 216.864, 315.975],
  ["M9", 325.664, 303.975],
  ["M9", 325.664, 307.975],
  ["M9", 325.664, 311.975],
  ["M9", 325.664, 315.975],
  ["M9", 319.264, 303.975],
  ["M9", 319.264, 307.975],
  ["M9", 319.264, 311.975],
  ["M9", 319.264, 315.975],
  ["M9", 428.064, 303.975],
  ["M9", 428.064, 307.975],
  ["M9", 428.064, 311.975],
  ["M9", 428.064, 315.975],
  ["M9", 421.664, 303.975],
  ["M9", 421.664, 307.975],
  ["M9", 421.664, 311.975],
  ["M9", 421.664, 315.975],
]
sources.VSS = [
  ["M9", 79.264, 3.975],
  ["M9", 79.264, 7.975],
  ["M9", 79.264, 11.975],
  ["M9", 79.264, 15.975],
  ["M9", 72.864, 3.975],
  ["M9", 72.864, 7.975],
  ["M9", 72.864, 11.975],
  ["M9", 72.864, 15.975],
  ["M9", 66.464, 3.975],
  ["M9", 66.464, 7.975],
  ["M9", 66.464, 11.975],
  ["M9", 66.464, 15.975],
  ["M9", 181.664, 3.975],
  ["M9", 181.664, 7.975],
  ["M9", 181.664, 11.975],
  ["M9", 181.664, 15.975],
  ["M9", 175.264, 3.975],
  ["M9", 175.264, 7.975],
  ["M9", 175.264, 11.975],
  ["M9", 175.264, 15.975],
  ["M9", 168.864, 3.975],
  ["M9", 168.864, 7.975],
  ["M9", 168.864, 11.975],
  ["M9", 168.864, 15.975],
  ["M9", 277.664, 3.975],
  ["M9", 277.664, 7.975],
  ["M9", 277.664, 11.975],
  ["M9", 277.664, 15.975],
  ["M9", 271.264, 3.975],
  ["M9", 271.264, 7.975],
  ["M9", 271.264, 11.975],
  ["M9", 271.264, 15.975],
  ["M9", 380.064, 3.975],
  ["M9", 380.064, 7.975],
  ["M9", 380.064, 11.975],
  ["M9", 380.064, 15.975],
  ["M9", 373.664, 3.975],
  ["M9", 373.664, 7.975],
  ["M9", 373.664, 11.975],
  ["M9", 373.664, 15.975],
  ["M9", 367.264, 3.975],
  ["M9", 367.264, 7.975],
  ["M9", 367.264, 11.975],
  ["M9", 367.264, 15.975],
  ["M9", 28.064, 53.975],
  ["M9", 28.064, 57.975],
  ["M9", 28.064, 61.975],
  ["M9", 28.064, 65.975],
  ["M9", 21.664, 53.975],
  ["M9", 21.664, 57.975],
  ["M9", 21.664, 61.975],
  ["M9", 21.664, 65.975],
  ["M9", 130.464, 53.975],
  ["M9", 130.464, 57.975],
  ["M9", 130.464, 61.975],
  ["M9", 130.464, 65.975],
  ["M9", 124.064, 53.975],
  ["M9", 124.064, 57.975],
  ["M9", 124.064, 61.975],
  ["M9", 124.064, 65.975],
  ["M9", 117.664, 53.975],
  ["M9", 117.664, 57.975],
  ["M9", 117.664, 61.975],
  ["M9", 117.664, 65.975],
  ["M9", 226.464, 53.975],
  ["M9", 226.464, 57.975],
  ["M9", 226.464, 61.975],
  ["M9", 226.464, 65.975],
  ["M9", 220.064, 53.975],
  ["M9", 220.064, 57.975],
  ["M9", 220.064, 61.975],
  ["M9", 220.064, 65.975],
  ["M9", 328.864, 53.975],
  ["M9", 328.864, 57.975],
  ["M9", 328.864, 61.975],
  ["M9", 328.864, 65.975],
  ["M9", 322.464, 53.975],
  ["M9", 322.464, 57.975],
  ["M9", 322.464, 61.975],
  ["M9", 322.464, 65.975],
  ["M9", 316.064, 53.975],
  ["M9", 316.064, 57.975],
  ["M9", 316.064, 61.975],
  ["M9", 316.064, 65.975],
  ["M9", 431.264, 53.975],
  ["M9", 431.264, 57.975],
  ["M9", 431.264, 61.975],
  ["M9", 431.264, 65.975],
  ["M9", 424.864, 53.975],
  ["M9", 424.864, 57.975],
  ["M9", 424.864, 61.975],
  ["M9", 424.864, 65.975],
  ["M9", 418.464, 53.975],
  ["M9", 418.464, 57.975],
  ["M9", 418.464, 61.975],
  ["M9", 418.464, 65.975],
  ["M9", 79.264, 103.975],
  ["M9", 79.264, 107.975],
  ["M9", 79.264, 111.975],
  ["M9", 79.264, 115.975],
  ["M9", 72.864, 103.975],
  ["M9", 72.864, 107.975],
  ["M9", 72.864, 111.975],
  ["M9", 72.864, 115.975],
  ["M9", 66.464, 103.975],
  ["M9", 66.464, 107.975],
  ["M9", 66.464, 111.975],
  ["M9", 66.464, 115.975],
  ["M9", 181.664, 103.975],
  ["M9", 181.664, 107.975],
  ["M9", 181.664, 111.975],
  ["M9", 181.664, 115.975],
  ["M9", 175.264, 103.975],
  ["M9", 175.264, 107.975],
  ["M9", 175.264, 111.975],
  ["M9", 175.264, 115.975],
  ["M9", 168.864, 103.975],
  ["M9", 168.864, 107.975],
  ["M9", 168.864, 111.975],
  ["M9", 168.864, 115.975],
  ["M9", 277.664, 103.975],
  ["M9", 277.664, 107.975],
  ["M9", 277.664, 111.975],
  ["M9", 277.664, 115.975],
  ["M9", 271.264, 103.975],
  ["M9", 271.264, 107.975],
  ["M9", 271.264, 111.975],
  ["M9", 271.264, 115.975],
  ["M9", 380.064, 103.975],
  ["M9", 380.064, 107.975],
  ["M9", 380.064, 111.975],
  ["M9", 380.064, 115.975],
  ["M9", 373.664, 103.975],
  ["M9", 373.664, 107.975],
  ["M9", 373.664, 111.975],
  ["M9", 373.664, 115.975],
  ["M9", 367.264, 103.975],
  ["M9", 367.264, 107.975],
  ["M9", 367.264, 111.975],
  ["M9", 367.264, 115.975],
  ["M9", 28.064, 153.975],
  ["M9", 28.064, 157.975],
  ["M9", 28.064, 161.975],
  ["M9", 28.064, 165.975],
  ["M9", 21.664, 153.975],
  ["M9", 21.664, 157.975],
  ["M9", 21.664, 161.975],
  ["M9", 21.664, 165.975],
  ["M9", 130.464, 153.975],
  ["M9", 130.464, 157.975],
  ["M9", 130.464, 161.975],
  ["M9", 130.464, 165.975],
  ["M9", 124.064, 153.975],
  ["M9", 124.064, 157.975],
  ["M9", 124.064, 161.975],
  ["M9", 124.064, 165.975],
  ["M9", 117.664, 153.975],
  ["M9", 117.664, 157.975],
  ["M9", 117.664, 161.975],
  ["M9", 117.664, 165.975],
  ["M9", 226.464, 153.975],
  ["M9", 226.464, 157.975],
  ["M9", 226.464, 161.975],
  ["M9", 226.464, 165.975],
  ["M9", 220.064, 153.975],
  ["M9", 220.064, 157.975],
  ["M9", 220.064, 161.975],
  ["M9", 220.064, 165.975],
  ["M9", 328.864, 153.975],
  ["M9", 328.864, 157.975],
  ["M9", 328.864, 161.975],
  ["M9", 328.864, 165.975],
  ["M9", 322.464, 153.975],
  ["M9", 322.464, 157.975],
  ["M9", 322.464, 161.975],
  ["M9", 322.464, 165.975],
  ["M9", 316.064, 153.975],
  ["M9", 316.064, 157.975],
  ["M9", 316.064, 161.975],
  ["M9", 316.064, 165.975],
  ["M9", 431.264, 153.975],
  ["M9", 431.264, 157.975],
  ["M9", 431.264, 161.975],
  ["M9", 431.264, 165.975],
  ["M9", 424.864, 153.975],
  ["M9", 424.864, 157.975],
  ["M9", 424.864, 161.975],
  ["M9", 424.864, 165.975],
  ["M9", 418.464, 153.975],
  ["M9", 418.464, 157.975],
  ["M9", 418.464, 161.975],
  ["M9", 418.464, 165.975],
  ["M9", 79.264, 203.975],
  ["M9", 79.264, 207.975],
  ["M9", 79.264, 211.975],
  ["M9", 79.264, 215.975],
  ["M9", 72.864, 203.975],
  ["M9", 72.864, 207.975],
  ["M9", 72.864, 211.975],
  ["M9", 72.864, 215.975],
  ["M9", 66.464, 203.975],
  ["M9", 66.464, 207.975],
  ["M9", 66.464, 211.975],
  ["M9", 66.464, 215.975],
  ["M9", 181.664, 203.975],
  ["M9", 181.664, 207.975],
  ["M9", 181.664, 211.975],
  ["M9", 181.664, 215.975],
  ["M9", 175.264, 203.975],
  ["M9", 175.264, 207.975],
  ["M9", 175.264, 211.975],
  ["M9", 175.264, 215.975],
  ["M9", 168.864, 203.975],
  ["M9", 168.864, 207.975],
  ["M9", 168.864, 211.975],
  ["M9", 168.864, 215.975],
  ["M9", 277.664, 203.975],
  ["M9", 277.664, 207.975],
  ["M9", 277.664, 211.975],
  ["M9", 277.664, 215.975],
  ["M9", 271.264, 203.975],
  ["M9", 271.264, 207.975],
  ["M9", 271.264, 211.975],
  ["M9", 271.264, 215.975],
  ["M9", 380.064, 203.975],
  ["M9", 380.064, 207.975],
  ["M9", 380.064, 211.975],
  ["M9", 380.064, 215.975],
  ["M9", 373.664, 203.975],
  ["M9", 373.664, 207.975],
  ["M9", 373.664, 211.975],
  ["M9", 373.664, 215.975],
  ["M9", 367.264, 203.975],
  ["M9", 367.264, 207.975],
  ["M9", 367.264, 211.975],
  ["M9", 367.264, 215.975],
  ["M9", 28.064, 253.975],
  ["M9", 28.064, 257.975],
  ["M9", 28.064, 261.975],
  ["M9", 28.064, 265.975],
  ["M9", 21.664, 253.975],
  ["M9", 21.664, 257.975],
  ["M9", 21.664, 261.975],
  ["M9", 21.664, 265.975],
  ["M9", 130.464, 253.975],
  ["M9", 130.464, 257.975],
  ["M9", 130.464, 261.975],
  ["M9", 130.464, 265.975],
  ["M9", 124.064, 253.975],
  ["M9", 124.064, 257.975],
  ["M9", 124.064, 261.975],
  ["M9", 124.064, 265.975],
  ["M9", 117.664, 253.975],
  ["M9", 117.664, 257.975],
  ["M9", 117.664, 261.975],
  ["M9", 117.664, 265.975],
  ["M9", 226.464, 253.975],
  ["M9", 226.464, 257.975],
  ["M9", 226.464, 261.975],
  ["M9", 226.464, 265.975],
  ["M9", 220.064, 253.975],
  ["M9", 220.064, 257.975],
  ["M9", 220.064, 261.975],
  ["M9", 220.064, 265.975],
  ["M9", 328.864, 253.975],
  ["M9", 328.864, 257.975],
  ["M9", 328.864, 261.975],
  ["M9", 328.864, 265.975],
  ["M9", 322.464, 253.975],
  ["M9", 322.464, 257.975],
  ["M9", 322.464, 261.975],
  ["M9", 322.464, 265.975],
  ["M9", 316.064, 253.975],
  ["M9", 316.064, 257.975],
  ["M9", 316.064, 261.975],
  ["M9", 316.064, 265.975],
  ["M9", 431.264, 253.975],
  ["M9", 431.264, 257.975],
  ["M9", 431.264, 261.975],
  ["M9", 431.264, 265.975],
  ["M9", 424.864, 253.975],
  ["M9", 424.864, 257.975],
  ["M9", 424.864, 261.975],
  ["M9", 424.864, 265.975],
  ["M9", 418.464, 253.975],
  ["M9", 418.464, 257.975],
  ["M9", 418.464, 261.975],
  ["M9", 418.464, 265.975],
  ["M9", 79.264, 303.975],
  ["M9", 79.264, 307.975],
  ["M9", 79.264, 311.975],
  ["M9", 79.264, 315.975],
  ["M9", 72.864, 303.975],
  ["M9", 72.864, 307.975],
  ["M9", 72.864, 311.975],
  ["M9", 72.864, 315.975],
  ["M9", 66.464, 303.975],
  ["M9", 66.464, 307.975],
  ["M9", 66.464, 311.975],
  ["M9", 66.464, 315.975],
  ["M9", 181.664, 303.975],
  ["M9", 181.664, 307.975],
  ["M9", 181.664, 311.975],
  ["M9", 181.664, 315.975],
  ["M9", 175.264, 303.975],
  ["M9", 175.264, 307.975],
  ["M9", 175.264, 311.975],
  ["M9", 175.264, 315.975],
  ["M9", 168.864, 303.975],
  ["M9", 168.864, 307.975],
  ["M9", 168.864, 311.975],
  ["M9", 168.864, 315.975],
  ["M9", 277.664, 303.975],
  ["M9", 277.664, 307.975],
  ["M9", 277.664, 311.975],
  ["M9", 277.664, 315.975],
  ["M9", 271.264, 303.975],
  ["M9", 271.264, 307.975],
  ["M9", 271.264, 311.975],
  ["M9", 271.264, 315.975],
  ["M9", 380.064, 303.975],
  ["M9", 380.064, 307.975],
  ["M9", 380.064, 311.975],
  ["M9", 380.064, 315.975],
  ["M9", 373.664, 303.975],
  ["M9", 373.664, 307.975],
  ["M9", 373.664, 311.975],
  ["M9", 373.664, 315.975],
  ["M9", 367.264, 303.975],
  ["M9", 367.264, 307.975],
  ["M9", 367.264, 311.975],
  ["M9", 367.264, 315.975],
]
