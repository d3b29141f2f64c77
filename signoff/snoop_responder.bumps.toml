# Written by flow/scripts/top_bumps.tcl from the top's placed layout; make bump-sources copies it
# 63 bumps, 9 by 7 at 50.0 um, first at (25.720, 11.190) um, VDD where row + column is even
# Each bump feeds its own net's M9 straps under a 16.0 um pad
[power]
sources.VDD = [
  ["M9", 31.264, 5.190],
  ["M9", 31.264, 9.190],
  ["M9", 31.264, 13.190],
  ["M9", 31.264, 17.190],
  ["M9", 24.864, 5.190],
  ["M9", 24.864, 9.190],
  ["M9", 24.864, 13.190],
  ["M9", 24.864, 17.190],
  ["M9", 18.464, 5.190],
  ["M9", 18.464, 9.190],
  ["M9", 18.464, 13.190],
  ["M9", 18.464, 17.190],
  ["M9", 133.664, 5.190],
  ["M9", 133.664, 9.190],
  ["M9", 133.664, 13.190],
  ["M9", 133.664, 17.190],
  ["M9", 127.264, 5.190],
  ["M9", 127.264, 9.190],
  ["M9", 127.264, 13.190],
  ["M9", 127.264, 17.190],
  ["M9", 120.864, 5.190],
  ["M9", 120.864, 9.190],
  ["M9", 120.864, 13.190],
  ["M9", 120.864, 17.190],
  ["M9", 229.664, 5.190],
  ["M9", 229.664, 9.190],
  ["M9", 229.664, 13.190],
  ["M9", 229.664, 17.190],
  ["M9", 223.264, 5.190],
  ["M9", 223.264, 9.190],
  ["M9", 223.264, 13.190],
  ["M9", 223.264, 17.190],
  ["M9", 332.064, 5.190],
  ["M9", 332.064, 9.190],
  ["M9", 332.064, 13.190],
  ["M9", 332.064, 17.190],
  ["M9", 325.664, 5.190],
  ["M9", 325.664, 9.190],
  ["M9", 325.664, 13.190],
  ["M9", 325.664, 17.190],
  ["M9", 319.264, 5.190],
  ["M9", 319.264, 9.190],
  ["M9", 319.264, 13.190],
  ["M9", 319.264, 17.190],
  ["M9", 428.064, 5.190],
  ["M9", 428.064, 9.190],
  ["M9", 428.064, 13.190],
  ["M9", 428.064, 17.190],
  ["M9", 421.664, 5.190],
  ["M9", 421.664, 9.190],
  ["M9", 421.664, 13.190],
  ["M9", 421.664, 17.190],
  ["M9", 82.464, 55.190],
  ["M9", 82.464, 59.190],
  ["M9", 82.464, 63.190],
  ["M9", 82.464, 67.190],
  ["M9", 76.064, 55.190],
  ["M9", 76.064, 59.190],
  ["M9", 76.064, 63.190],
  ["M9", 76.064, 67.190],
  ["M9", 69.664, 55.190],
  ["M9", 69.664, 59.190],
  ["M9", 69.664, 63.190],
  ["M9", 69.664, 67.190],
  ["M9", 178.464, 55.190],
  ["M9", 178.464, 59.190],
  ["M9", 178.464, 63.190],
  ["M9", 178.464, 67.190],
  ["M9", 172.064, 55.190],
  ["M9", 172.064, 59.190],
  ["M9", 172.064, 63.190],
  ["M9", 172.064, 67.190],
  ["M9", 280.864, 55.190],
  ["M9", 280.864, 59.190],
  ["M9", 280.864, 63.190],
  ["M9", 280.864, 67.190],
  ["M9", 274.464, 55.190],
  ["M9", 274.464, 59.190],
  ["M9", 274.464, 63.190],
  ["M9", 274.464, 67.190],
  ["M9", 268.064, 55.190],
  ["M9", 268.064, 59.190],
  ["M9", 268.064, 63.190],
  ["M9", 268.064, 67.190],
  ["M9", 383.264, 55.190],
  ["M9", 383.264, 59.190],
  ["M9", 383.264, 63.190],
  ["M9", 383.264, 67.190],
  ["M9", 376.864, 55.190],
  ["M9", 376.864, 59.190],
  ["M9", 376.864, 63.190],
  ["M9", 376.864, 67.190],
  ["M9", 370.464, 55.190],
  ["M9", 370.464, 59.190],
  ["M9", 370.464, 63.190],
  ["M9", 370.464, 67.190],
  ["M9", 31.264, 105.190],
  ["M9", 31.264, 109.190],
  ["M9", 31.264, 113.190],
  ["M9", 31.264, 117.190],
  ["M9", 24.864, 105.190],
  ["M9", 24.864, 109.190],
  ["M9", 24.864, 113.190],
  ["M9", 24.864, 117.190],
  ["M9", 18.464, 105.190],
  ["M9", 18.464, 109.190],
  ["M9", 18.464, 113.190],
  ["M9", 18.464, 117.190],
  ["M9", 133.664, 105.190],
  ["M9", 133.664, 109.190],
  ["M9", 133.664, 113.190],
  ["M9", 133.664, 117.190],
  ["M9", 127.264, 105.190],
  ["M9", 127.264, 109.190],
  ["M9", 127.264, 113.190],
  ["M9", 127.264, 117.190],
  ["M9", 120.864, 105.190],
  ["M9", 120.864, 109.190],
  ["M9", 120.864, 113.190],
  ["M9", 120.864, 117.190],
  ["M9", 229.664, 105.190],
  ["M9", 229.664, 109.190],
  ["M9", 229.664, 113.190],
  ["M9", 229.664, 117.190],
  ["M9", 223.264, 105.190],
  ["M9", 223.264, 109.190],
  ["M9", 223.264, 113.190],
  ["M9", 223.264, 117.190],
  ["M9", 332.064, 105.190],
  ["M9", 332.064, 109.190],
  ["M9", 332.064, 113.190],
  ["M9", 332.064, 117.190],
  ["M9", 325.664, 105.190],
  ["M9", 325.664, 109.190],
  ["M9", 325.664, 113.190],
  ["M9", 325.664, 117.190],
  ["M9", 319.264, 105.190],
  ["M9", 319.264, 109.190],
  ["M9", 319.264, 113.190],
  ["M9", 319.264, 117.190],
  ["M9", 428.064, 105.190],
  ["M9", 428.064, 109.190],
  ["M9", 428.064, 113.190],
  ["M9", 428.064, 117.190],
  ["M9", 421.664, 105.190],
  ["M9", 421.664, 109.190],
  ["M9", 421.664, 113.190],
  ["M9", 421.664, 117.190],
  ["M9", 82.464, 155.190],
  ["M9", 82.464, 159.190],
  ["M9", 82.464, 163.190],
  ["M9", 82.464, 167.190],
  ["M9", 76.064, 155.190],
  ["M9", 76.064, 159.190],
  ["M9", 76.064, 163.190],
  ["M9", 76.064, 167.190],
  ["M9", 69.664, 155.190],
  ["M9", 69.664, 159.190],
  ["M9", 69.664, 163.190],
  ["M9", 69.664, 167.190],
  ["M9", 178.464, 155.190],
  ["M9", 178.464, 159.190],
  ["M9", 178.464, 163.190],
  ["M9", 178.464, 167.190],
  ["M9", 172.064, 155.190],
  ["M9", 172.064, 159.190],
  ["M9", 172.064, 163.190],
  ["M9", 172.064, 167.190],
  ["M9", 280.864, 155.190],
  ["M9", 280.864, 159.190],
  ["M9", 280.864, 163.190],
  ["M9", 280.864, 167.190],
  ["M9", 274.464, 155.190],
  ["M9", 274.464, 159.190],
  ["M9", 274.464, 163.190],
  ["M9", 274.464, 167.190],
  ["M9", 268.064, 155.190],
  ["M9", 268.064, 159.190],
  ["M9", 268.064, 163.190],
  ["M9", 268.064, 167.190],
  ["M9", 383.264, 155.190],
  ["M9", 383.264, 159.190],
  ["M9", 383.264, 163.190],
  ["M9", 383.264, 167.190],
  ["M9", 376.864, 155.190],
  ["M9", 376.864, 159.190],
  ["M9", 376.864, 163.190],
  ["M9", 376.864, 167.190],
  ["M9", 370.464, 155.190],
  ["M9", 370.464, 159.190],
  ["M9", 370.464, 163.190],
  ["M9", 370.464, 167.190],
  ["M9", 31.264, 205.190],
  ["M9", 31.264, 209.190],
  ["M9", 31.264, 213.190],
  ["M9", 31.264, 217.190],
  ["M9", 24.864, 205.190],
  ["M9", 24.864, 209.190],
  ["M9", 24.864, 213.190],
  ["M9", 24.864, 217.190],
  ["M9", 18.464, 205.190],
  ["M9", 18.464, 209.190],
  ["M9", 18.464, 213.190],
  ["M9", 18.464, 217.190],
  ["M9", 133.664, 205.190],
  ["M9", 133.664, 209.190],
  ["M9", 133.664, 213.190],
  ["M9", 133.664, 217.190],
  ["M9", 127.264, 205.190],
  ["M9", 127.264, 209.190],
  ["M9", 127.264, 213.190],
  ["M9", 127.264, 217.190],
  ["M9", 120.864, 205.190],
  ["M9", 120.864, 209.190],
  ["M9", 120.864, 213.190],
  ["M9", 120.864, 217.190],
  ["M9", 229.664, 205.190],
  ["M9", 229.664, 209.190],
  ["M9", 229.664, 213.190],
  ["M9", 229.664, 217.190],
  ["M9", 223.264, 205.190],
  ["M9", 223.264, 209.190],
  ["M9", 223.264, 213.190],
  ["M9", 223.264, 217.190],
  ["M9", 332.064, 205.190],
  ["M9", 332.064, 209.190],
  ["M9", 332.064, 213.190],
  ["M9", 332.064, 217.190],
  ["M9", 325.664, 205.190],
  ["M9", 325.664, 209.190],
  ["M9", 325.664, 213.190],
  ["M9", 325.664, 217.190],
  ["M9", 319.264, 205.190],
  ["M9", 319.264, 209.190],
  ["M9", 319.264, 213.190],
  ["M9", 319.264, 217.190],
  ["M9", 428.064, 205.190],
  ["M9", 428.064, 209.190],
  ["M9", 428.064, 213.190],
  ["M9", 428.064, 217.190],
  ["M9", 421.664, 205.190],
  ["M9", 421.664, 209.190],
  ["M9", 421.664, 213.190],
  ["M9", 421.664, 217.190],
  ["M9", 82.464, 255.190],
  ["M9", 82.464, 259.190],
  ["M9", 82.464, 263.190],
  ["M9", 82.464, 267.190],
  ["M9", 76.064, 255.190],
  ["M9", 76.064, 259.190],
  ["M9", 76.064, 263.190],
  ["M9", 76.064, 267.190],
  ["M9", 69.664, 255.190],
  ["M9", 69.664, 259.190],
  ["M9", 69.664, 263.190],
  ["M9", 69.664, 267.190],
  ["M9", 178.464, 255.190],
  ["M9", 178.464, 259.190],
  ["M9", 178.464, 263.190],
  ["M9", 178.464, 267.190],
  ["M9", 172.064, 255.190],
  ["M9", 172.064, 259.190],
  ["M9", 172.064, 263.190],
  ["M9", 172.064, 267.190],
  ["M9", 280.864, 255.190],
  ["M9", 280.864, 259.190],
  ["M9", 280.864, 263.190],
  ["M9", 280.864, 267.190],
  ["M9", 274.464, 255.190],
  ["M9", 274.464, 259.190],
  ["M9", 274.464, 263.190],
  ["M9", 274.464, 267.190],
  ["M9", 268.064, 255.190],
  ["M9", 268.064, 259.190],
  ["M9", 268.064, 263.190],
  ["M9", 268.064, 267.190],
  ["M9", 383.264, 255.190],
  ["M9", 383.264, 259.190],
  ["M9", 383.264, 263.190],
  ["M9", 383.264, 267.190],
  ["M9", 376.864, 255.190],
  ["M9", 376.864, 259.190],
  ["M9", 376.864, 263.190],
  ["M9", 376.864, 267.190],
  ["M9", 370.464, 255.190],
  ["M9", 370.464, 259.190],
  ["M9", 370.464, 263.190],
  ["M9", 370.464, 267.190],
  ["M9", 31.264, 305.190],
  ["M9", 31.264, 309.190],
  ["M9", 31.264, 313.190],
  ["M9", 31.264, 317.190],
  ["M9", 24.864, 305.190],
  ["M9", 24.864, 309.190],
  ["M9", 24.864, 313.190],
  ["M9", 24.864, 317.190],
  ["M9", 18.464, 305.190],
  ["M9", 18.464, 309.190],
  ["M9", 18.464, 313.190],
  ["M9", 18.464, 317.190],
  ["M9", 133.664, 305.190],
  ["M9", 133.664, 309.190],
  ["M9", 133.664, 313.190],
  ["M9", 133.664, 317.190],
  ["M9", 127.264, 305.190],
  ["M9", 127.264, 309.190],
  ["M9", 127.264, 313.190],
  ["M9", 127.264, 317.190],
  ["M9", 120.864, 305.190],
  ["M9", 120.864, 309.190],
  ["M9", 120.864, 313.190],
  ["M9", 120.864, 317.190],
  ["M9", 229.664, 305.190],
  ["M9", 229.664, 309.190],
  ["M9", 229.664, 313.190],
  ["M9", 229.664, 317.190],
  ["M9", 223.264, 305.190],
  ["M9", 223.264, 309.190],
  ["M9", 223.264, 313.190],
  ["M9", 223.264, 317.190],
  ["M9", 332.064, 305.190],
  ["M9", 332.064, 309.190],
  ["M9", 332.064, 313.190],
  ["M9", 332.064, 317.190],
  ["M9", 325.664, 305.190],
  ["M9", 325.664, 309.190],
  ["M9", 325.664, 313.190],
  ["M9", 325.664, 317.190],
  ["M9", 319.264, 305.190],
  ["M9", 319.264, 309.190],
  ["M9", 319.264, 313.190],
  ["M9", 319.264, 317.190],
  ["M9", 428.064, 305.190],
  ["M9", 428.064, 309.190],
  ["M9", 428.064, 313.190],
  ["M9", 428.064, 317.190],
  ["M9", 421.664, 305.190],
  ["M9", 421.664, 309.190],
  ["M9", 421.664, 313.190],
  ["M9", 421.664, 317.190],
]
sources.VSS = [
  ["M9", 79.264, 5.190],
  ["M9", 79.264, 9.190],
  ["M9", 79.264, 13.190],
  ["M9", 79.264, 17.190],
  ["M9", 72.864, 5.190],
  ["M9", 72.864, 9.190],
  ["M9", 72.864, 13.190],
  ["M9", 72.864, 17.190],
  ["M9", 181.664, 5.190],
  ["M9", 181.664, 9.190],
  ["M9", 181.664, 13.190],
  ["M9", 181.664, 17.190],
  ["M9", 175.264, 5.190],
  ["M9", 175.264, 9.190],
  ["M9", 175.264, 13.190],
  ["M9", 175.264, 17.190],
  ["M9", 168.864, 5.190],
  ["M9", 168.864, 9.190],
  ["M9", 168.864, 13.190],
  ["M9", 168.864, 17.190],
  ["M9", 277.664, 5.190],
  ["M9", 277.664, 9.190],
  ["M9", 277.664, 13.190],
  ["M9", 277.664, 17.190],
  ["M9", 271.264, 5.190],
  ["M9", 271.264, 9.190],
  ["M9", 271.264, 13.190],
  ["M9", 271.264, 17.190],
  ["M9", 380.064, 5.190],
  ["M9", 380.064, 9.190],
  ["M9", 380.064, 13.190],
  ["M9", 380.064, 17.190],
  ["M9", 373.664, 5.190],
  ["M9", 373.664, 9.190],
  ["M9", 373.664, 13.190],
  ["M9", 373.664, 17.190],
  ["M9", 28.064, 55.190],
  ["M9", 28.064, 59.190],
  ["M9", 28.064, 63.190],
  ["M9", 28.064, 67.190],
  ["M9", 21.664, 55.190],
  ["M9", 21.664, 59.190],
  ["M9", 21.664, 63.190],
  ["M9", 21.664, 67.190],
  ["M9", 130.464, 55.190],
  ["M9", 130.464, 59.190],
  ["M9", 130.464, 63.190],
  ["M9", 130.464, 67.190],
  ["M9", 124.064, 55.190],
  ["M9", 124.064, 59.190],
  ["M9", 124.064, 63.190],
  ["M9", 124.064, 67.190],
  ["M9", 232.864, 55.190],
  ["M9", 232.864, 59.190],
  ["M9", 232.864, 63.190],
  ["M9", 232.864, 67.190],
  ["M9", 226.464, 55.190],
  ["M9", 226.464, 59.190],
  ["M9", 226.464, 63.190],
  ["M9", 226.464, 67.190],
  ["M9", 220.064, 55.190],
  ["M9", 220.064, 59.190],
  ["M9", 220.064, 63.190],
  ["M9", 220.064, 67.190],
  ["M9", 328.864, 55.190],
  ["M9", 328.864, 59.190],
  ["M9", 328.864, 63.190],
  ["M9", 328.864, 67.190],
  ["M9", 322.464, 55.190],
  ["M9", 322.464, 59.190],
  ["M9", 322.464, 63.190],
  ["M9", 322.464, 67.190],
  ["M9", 431.264, 55.190],
  ["M9", 431.264, 59.190],
  ["M9", 431.264, 63.190],
  ["M9", 431.264, 67.190],
  ["M9", 424.864, 55.190],
  ["M9", 424.864, 59.190],
  ["M9", 424.864, 63.190],
  ["M9", 424.864, 67.190],
  ["M9", 418.464, 55.190],
  ["M9", 418.464, 59.190],
  ["M9", 418.464, 63.190],
  ["M9", 418.464, 67.190],
  ["M9", 79.264, 105.190],
  ["M9", 79.264, 109.190],
  ["M9", 79.264, 113.190],
  ["M9", 79.264, 117.190],
  ["M9", 72.864, 105.190],
  ["M9", 72.864, 109.190],
  ["M9", 72.864, 113.190],
  ["M9", 72.864, 117.190],
  ["M9", 181.664, 105.190],
  ["M9", 181.664, 109.190],
  ["M9", 181.664, 113.190],
  ["M9", 181.664, 117.190],
  ["M9", 175.264, 105.190],
  ["M9", 175.264, 109.190],
  ["M9", 175.264, 113.190],
  ["M9", 175.264, 117.190],
  ["M9", 168.864, 105.190],
  ["M9", 168.864, 109.190],
  ["M9", 168.864, 113.190],
  ["M9", 168.864, 117.190],
  ["M9", 277.664, 105.190],
  ["M9", 277.664, 109.190],
  ["M9", 277.664, 113.190],
  ["M9", 277.664, 117.190],
  ["M9", 271.264, 105.190],
  ["M9", 271.264, 109.190],
  ["M9", 271.264, 113.190],
  ["M9", 271.264, 117.190],
  ["M9", 380.064, 105.190],
  ["M9", 380.064, 109.190],
  ["M9", 380.064, 113.190],
  ["M9", 380.064, 117.190],
  ["M9", 373.664, 105.190],
  ["M9", 373.664, 109.190],
  ["M9", 373.664, 113.190],
  ["M9", 373.664, 117.190],
  ["M9", 28.064, 155.190],
  ["M9", 28.064, 159.190],
  ["M9", 28.064, 163.190],
  ["M9", 28.064, 167.190],
  ["M9", 21.664, 155.190],
  ["M9", 21.664, 159.190],
  ["M9", 21.664, 163.190],
  ["M9", 21.664, 167.190],
  ["M9", 130.464, 155.190],
  ["M9", 130.464, 159.190],
  ["M9", 130.464, 163.190],
  ["M9", 130.464, 167.190],
  ["M9", 124.064, 155.190],
  ["M9", 124.064, 159.190],
  ["M9", 124.064, 163.190],
  ["M9", 124.064, 167.190],
  ["M9", 232.864, 155.190],
  ["M9", 232.864, 159.190],
  ["M9", 232.864, 163.190],
  ["M9", 232.864, 167.190],
  ["M9", 226.464, 155.190],
  ["M9", 226.464, 159.190],
  ["M9", 226.464, 163.190],
  ["M9", 226.464, 167.190],
  ["M9", 220.064, 155.190],
  ["M9", 220.064, 159.190],
  ["M9", 220.064, 163.190],
  ["M9", 220.064, 167.190],
  ["M9", 328.864, 155.190],
  ["M9", 328.864, 159.190],
  ["M9", 328.864, 163.190],
  ["M9", 328.864, 167.190],
  ["M9", 322.464, 155.190],
  ["M9", 322.464, 159.190],
  ["M9", 322.464, 163.190],
  ["M9", 322.464, 167.190],
  ["M9", 431.264, 155.190],
  ["M9", 431.264, 159.190],
  ["M9", 431.264, 163.190],
  ["M9", 431.264, 167.190],
  ["M9", 424.864, 155.190],
  ["M9", 424.864, 159.190],
  ["M9", 424.864, 163.190],
  ["M9", 424.864, 167.190],
  ["M9", 418.464, 155.190],
  ["M9", 418.464, 159.190],
  ["M9", 418.464, 163.190],
  ["M9", 418.464, 167.190],
  ["M9", 79.264, 205.190],
  ["M9", 79.264, 209.190],
  ["M9", 79.264, 213.190],
  ["M9", 79.264, 217.190],
  ["M9", 72.864, 205.190],
  ["M9", 72.864, 209.190],
  ["M9", 72.864, 213.190],
  ["M9", 72.864, 217.190],
  ["M9", 181.664, 205.190],
  ["M9", 181.664, 209.190],
  ["M9", 181.664, 213.190],
  ["M9", 181.664, 217.190],
  ["M9", 175.264, 205.190],
  ["M9", 175.264, 209.190],
  ["M9", 175.264, 213.190],
  ["M9", 175.264, 217.190],
  ["M9", 168.864, 205.190],
  ["M9", 168.864, 209.190],
  ["M9", 168.864, 213.190],
  ["M9", 168.864, 217.190],
  ["M9", 277.664, 205.190],
  ["M9", 277.664, 209.190],
  ["M9", 277.664, 213.190],
  ["M9", 277.664, 217.190],
  ["M9", 271.264, 205.190],
  ["M9", 271.264, 209.190],
  ["M9", 271.264, 213.190],
  ["M9", 271.264, 217.190],
  ["M9", 380.064, 205.190],
  ["M9", 380.064, 209.190],
  ["M9", 380.064, 213.190],
  ["M9", 380.064, 217.190],
  ["M9", 373.664, 205.190],
  ["M9", 373.664, 209.190],
  ["M9", 373.664, 213.190],
  ["M9", 373.664, 217.190],
  ["M9", 28.064, 255.190],
  ["M9", 28.064, 259.190],
  ["M9", 28.064, 263.190],
  ["M9", 28.064, 267.190],
  ["M9", 21.664, 255.190],
  ["M9", 21.664, 259.190],
  ["M9", 21.664, 263.190],
  ["M9", 21.664, 267.190],
  ["M9", 130.464, 255.190],
  ["M9", 130.464, 259.190],
  ["M9", 130.464, 263.190],
  ["M9", 130.464, 267.190],
  ["M9", 124.064, 255.190],
  ["M9", 124.064, 259.190],
  ["M9", 124.064, 263.190],
  ["M9", 124.064, 267.190],
  ["M9", 232.864, 255.190],
  ["M9", 232.864, 259.190],
  ["M9", 232.864, 263.190],
  ["M9", 232.864, 267.190],
  ["M9", 226.464, 255.190],
  ["M9", 226.464, 259.190],
  ["M9", 226.464, 263.190],
  ["M9", 226.464, 267.190],
  ["M9", 220.064, 255.190],
  ["M9", 220.064, 259.190],
  ["M9", 220.064, 263.190],
  ["M9", 220.064, 267.190],
  ["M9", 328.864, 255.190],
  ["M9", 328.864, 259.190],
  ["M9", 328.864, 263.190],
  ["M9", 328.864, 267.190],
  ["M9", 322.464, 255.190],
  ["M9", 322.464, 259.190],
  ["M9", 322.464, 263.190],
  ["M9", 322.464, 267.190],
  ["M9", 431.264, 255.190],
  ["M9", 431.264, 259.190],
  ["M9", 431.264, 263.190],
  ["M9", 431.264, 267.190],
  ["M9", 424.864, 255.190],
  ["M9", 424.864, 259.190],
  ["M9", 424.864, 263.190],
  ["M9", 424.864, 267.190],
  ["M9", 418.464, 255.190],
  ["M9", 418.464, 259.190],
  ["M9", 418.464, 263.190],
  ["M9", 418.464, 267.190],
  ["M9", 79.264, 305.190],
  ["M9", 79.264, 309.190],
  ["M9", 79.264, 313.190],
  ["M9", 79.264, 317.190],
  ["M9", 72.864, 305.190],
  ["M9", 72.864, 309.190],
  ["M9", 72.864, 313.190],
  ["M9", 72.864, 317.190],
  ["M9", 181.664, 305.190],
  ["M9", 181.664, 309.190],
  ["M9", 181.664, 313.190],
  ["M9", 181.664, 317.190],
  ["M9", 175.264, 305.190],
  ["M9", 175.264, 309.190],
  ["M9", 175.264, 313.190],
  ["M9", 175.264, 317.190],
  ["M9", 168.864, 305.190],
  ["M9", 168.864, 309.190],
  ["M9", 168.864, 313.190],
  ["M9", 168.864, 317.190],
  ["M9", 277.664, 305.190],
  ["M9", 277.664, 309.190],
  ["M9", 277.664, 313.190],
  ["M9", 277.664, 317.190],
  ["M9", 271.264, 305.190],
  ["M9", 271.264, 309.190],
  ["M9", 271.264, 313.190],
  ["M9", 271.264, 317.190],
  ["M9", 380.064, 305.190],
  ["M9", 380.064, 309.190],
  ["M9", 380.064, 313.190],
  ["M9", 380.064, 317.190],
  ["M9", 373.664, 305.190],
  ["M9", 373.664, 309.190],
  ["M9", 373.664, 313.190],
  ["M9", 373.664, 317.190],
]
