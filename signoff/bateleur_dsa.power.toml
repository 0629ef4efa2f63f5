# Written by scripts/power_sources.py from the top's bumps.csv (16 um pads).

[power]
sources.VDD = [
  ["M9", 14.660, 6.100],
  ["M9", 14.660, 9.300],
  ["M9", 14.660, 12.500],
  ["M9", 14.660, 15.700],
  ["M9", 14.660, 18.900],
  ["M9", 14.660, 56.100],
  ["M9", 14.660, 59.300],
  ["M9", 14.660, 62.500],
  ["M9", 14.660, 65.700],
  ["M9", 14.660, 68.900],
  ["M9", 14.660, 106.100],
  ["M9", 14.660, 109.300],
  ["M9", 14.660, 112.500],
  ["M9", 14.660, 115.700],
  ["M9", 14.660, 118.900],
  ["M9", 14.660, 156.100],
  ["M9", 14.660, 159.300],
  ["M9", 14.660, 162.500],
  ["M9", 14.660, 165.700],
  ["M9", 14.660, 168.900],
  ["M9", 14.660, 206.100],
  ["M9", 14.660, 209.300],
  ["M9", 14.660, 212.500],
  ["M9", 14.660, 215.700],
  ["M9", 14.660, 218.900],
  ["M9", 14.660, 256.100],
  ["M9", 14.660, 259.300],
  ["M9", 14.660, 262.500],
  ["M9", 14.660, 265.700],
  ["M9", 14.660, 268.900],
  ["M9", 14.660, 306.100],
  ["M9", 14.660, 309.300],
  ["M9", 14.660, 312.500],
  ["M9", 14.660, 315.700],
  ["M9", 64.660, 6.100],
  ["M9", 64.660, 9.300],
  ["M9", 64.660, 12.500],
  ["M9", 64.660, 15.700],
  ["M9", 64.660, 18.900],
  ["M9", 64.660, 56.100],
  ["M9", 64.660, 59.300],
  ["M9", 64.660, 62.500],
  ["M9", 64.660, 65.700],
  ["M9", 64.660, 68.900],
  ["M9", 64.660, 106.100],
  ["M9", 64.660, 109.300],
  ["M9", 64.660, 112.500],
  ["M9", 64.660, 115.700],
  ["M9", 64.660, 118.900],
  ["M9", 64.660, 156.100],
  ["M9", 64.660, 159.300],
  ["M9", 64.660, 162.500],
  ["M9", 64.660, 165.700],
  ["M9", 64.660, 168.900],
  ["M9", 64.660, 206.100],
  ["M9", 64.660, 209.300],
  ["M9", 64.660, 212.500],
  ["M9", 64.660, 215.700],
  ["M9", 64.660, 218.900],
  ["M9", 64.660, 256.100],
  ["M9", 64.660, 259.300],
  ["M9", 64.660, 262.500],
  ["M9", 64.660, 265.700],
  ["M9", 64.660, 268.900],
  ["M9", 64.660, 306.100],
  ["M9", 64.660, 309.300],
  ["M9", 64.660, 312.500],
  ["M9", 64.660, 315.700],
  ["M9", 114.660, 6.100],
  ["M9", 114.660, 9.300],
  ["M9", 114.660, 12.500],
  ["M9", 114.660, 15.700],
  ["M9", 114.660, 18.900],
  ["M9", 114.660, 56.100],
  ["M9", 114.660, 59.300],
  ["M9", 114.660, 62.500],
  ["M9", 114.660, 65.700],
  ["M9", 114.660, 68.900],
  ["M9", 114.660, 106.100],
  ["M9", 114.660, 109.300],
  ["M9", 114.660, 112.500],
  ["M9", 114.660, 115.700],
  ["M9", 114.660, 118.900],
  ["M9", 114.660, 156.100],
  ["M9", 114.660, 159.300],
  ["M9", 114.660, 162.500],
  ["M9", 114.660, 165.700],
  ["M9", 114.660, 168.900],
  ["M9", 114.660, 206.100],
  ["M9", 114.660, 209.300],
  ["M9", 114.660, 212.500],
  ["M9", 114.660, 215.700],
  ["M9", 114.660, 218.900],
  ["M9", 114.660, 256.100],
  ["M9", 114.660, 259.300],
  ["M9", 114.660, 262.500],
  ["M9", 114.660, 265.700],
  ["M9", 114.660, 268.900],
  ["M9", 114.660, 306.100],
  ["M9", 114.660, 309.300],
  ["M9", 114.660, 312.500],
  ["M9", 114.660, 315.700],
  ["M9", 164.660, 6.100],
  ["M9", 164.660, 9.300],
  ["M9", 164.660, 12.500],
  ["M9", 164.660, 15.700],
  ["M9", 164.660, 18.900],
  ["M9", 164.660, 56.100],
  ["M9", 164.660, 59.300],
  ["M9", 164.660, 62.500],
  ["M9", 164.660, 65.700],
  ["M9", 164.660, 68.900],
  ["M9", 164.660, 106.100],
  ["M9", 164.660, 109.300],
  ["M9", 164.660, 112.500],
  ["M9", 164.660, 115.700],
  ["M9", 164.660, 118.900],
  ["M9", 164.660, 156.100],
  ["M9", 164.660, 159.300],
  ["M9", 164.660, 162.500],
  ["M9", 164.660, 165.700],
  ["M9", 164.660, 168.900],
  ["M9", 164.660, 206.100],
  ["M9", 164.660, 209.300],
  ["M9", 164.660, 212.500],
  ["M9", 164.660, 215.700],
  ["M9", 164.660, 218.900],
  ["M9", 164.660, 256.100],
  ["M9", 164.660, 259.300],
  ["M9", 164.660, 262.500],
  ["M9", 164.660, 265.700],
  ["M9", 164.660, 268.900],
  ["M9", 164.660, 306.100],
  ["M9", 164.660, 309.300],
  ["M9", 164.660, 312.500],
  ["M9", 164.660, 315.700],
  ["M9", 214.660, 6.100],
  ["M9", 214.660, 9.300],
  ["M9", 214.660, 12.500],
  ["M9", 214.660, 15.700],
  ["M9", 214.660, 18.900],
  ["M9", 214.660, 56.100],
  ["M9", 214.660, 59.300],
  ["M9", 214.660, 62.500],
  ["M9", 214.660, 65.700],
  ["M9", 214.660, 68.900],
  ["M9", 214.660, 106.100],
  ["M9", 214.660, 109.300],
  ["M9", 214.660, 112.500],
  ["M9", 214.660, 115.700],
  ["M9", 214.660, 118.900],
  ["M9", 214.660, 156.100],
  ["M9", 214.660, 159.300],
  ["M9", 214.660, 162.500],
  ["M9", 214.660, 165.700],
  ["M9", 214.660, 168.900],
  ["M9", 214.660, 206.100],
  ["M9", 214.660, 209.300],
  ["M9", 214.660, 212.500],
  ["M9", 214.660, 215.700],
  ["M9", 214.660, 218.900],
  ["M9", 214.660, 256.100],
  ["M9", 214.660, 259.300],
  ["M9", 214.660, 262.500],
  ["M9", 214.660, 265.700],
  ["M9", 214.660, 268.900],
  ["M9", 214.660, 306.100],
  ["M9", 214.660, 309.300],
  ["M9", 214.660, 312.500],
  ["M9", 214.660, 315.700],
  ["M9", 264.660, 6.100],
  ["M9", 264.660, 9.300],
  ["M9", 264.660, 12.500],
  ["M9", 264.660, 15.700],
  ["M9", 264.660, 18.900],
  ["M9", 264.660, 56.100],
  ["M9", 264.660, 59.300],
  ["M9", 264.660, 62.500],
  ["M9", 264.660, 65.700],
  ["M9", 264.660, 68.900],
  ["M9", 264.660, 106.100],
  ["M9", 264.660, 109.300],
  ["M9", 264.660, 112.500],
  ["M9", 264.660, 115.700],
  ["M9", 264.660, 118.900],
  ["M9", 264.660, 156.100],
  ["M9", 264.660, 159.300],
  ["M9", 264.660, 162.500],
  ["M9", 264.660, 165.700],
  ["M9", 264.660, 168.900],
  ["M9", 264.660, 206.100],
  ["M9", 264.660, 209.300],
  ["M9", 264.660, 212.500],
  ["M9", 264.660, 215.700],
  ["M9", 264.660, 218.900],
  ["M9", 264.660, 256.100],
  ["M9", 264.660, 259.300],
  ["M9", 264.660, 262.500],
  ["M9", 264.660, 265.700],
  ["M9", 264.660, 268.900],
  ["M9", 264.660, 306.100],
  ["M9", 264.660, 309.300],
  ["M9", 264.660, 312.500],
  ["M9", 264.660, 315.700],
  ["M9", 314.660, 6.100],
  ["M9", 314.660, 9.300],
  ["M9", 314.660, 12.500],
  ["M9", 314.660, 15.700],
  ["M9", 314.660, 18.900],
  ["M9", 314.660, 56.100],
  ["M9", 314.660, 59.300],
  ["M9", 314.660, 62.500],
  ["M9", 314.660, 65.700],
  ["M9", 314.660, 68.900],
  ["M9", 314.660, 106.100],
  ["M9", 314.660, 109.300],
  ["M9", 314.660, 112.500],
  ["M9", 314.660, 115.700],
  ["M9", 314.660, 118.900],
  ["M9", 314.660, 156.100],
  ["M9", 314.660, 159.300],
  ["M9", 314.660, 162.500],
  ["M9", 314.660, 165.700],
  ["M9", 314.660, 168.900],
  ["M9", 314.660, 206.100],
  ["M9", 314.660, 209.300],
  ["M9", 314.660, 212.500],
  ["M9", 314.660, 215.700],
  ["M9", 314.660, 218.900],
  ["M9", 314.660, 256.100],
  ["M9", 314.660, 259.300],
  ["M9", 314.660, 262.500],
  ["M9", 314.660, 265.700],
  ["M9", 314.660, 268.900],
  ["M9", 314.660, 306.100],
  ["M9", 314.660, 309.300],
  ["M9", 314.660, 312.500],
  ["M9", 314.660, 315.700],
  ["M9", 364.660, 6.100],
  ["M9", 364.660, 9.300],
  ["M9", 364.660, 12.500],
  ["M9", 364.660, 15.700],
  ["M9", 364.660, 18.900],
  ["M9", 364.660, 56.100],
  ["M9", 364.660, 59.300],
  ["M9", 364.660, 62.500],
  ["M9", 364.660, 65.700],
  ["M9", 364.660, 68.900],
  ["M9", 364.660, 106.100],
  ["M9", 364.660, 109.300],
  ["M9", 364.660, 112.500],
  ["M9", 364.660, 115.700],
  ["M9", 364.660, 118.900],
  ["M9", 364.660, 156.100],
  ["M9", 364.660, 159.300],
  ["M9", 364.660, 162.500],
  ["M9", 364.660, 165.700],
  ["M9", 364.660, 168.900],
  ["M9", 364.660, 206.100],
  ["M9", 364.660, 209.300],
  ["M9", 364.660, 212.500],
  ["M9", 364.660, 215.700],
  ["M9", 364.660, 218.900],
  ["M9", 364.660, 256.100],
  ["M9", 364.660, 259.300],
  ["M9", 364.660, 262.500],
  ["M9", 364.660, 265.700],
  ["M9", 364.660, 268.900],
  ["M9", 364.660, 306.100],
  ["M9", 364.660, 309.300],
  ["M9", 364.660, 312.500],
  ["M9", 364.660, 315.700],
  ["M9", 414.660, 6.100],
  ["M9", 414.660, 9.300],
  ["M9", 414.660, 12.500],
  ["M9", 414.660, 15.700],
  ["M9", 414.660, 18.900],
  ["M9", 414.660, 56.100],
  ["M9", 414.660, 59.300],
  ["M9", 414.660, 62.500],
  ["M9", 414.660, 65.700],
  ["M9", 414.660, 68.900],
  ["M9", 414.660, 106.100],
  ["M9", 414.660, 109.300],
  ["M9", 414.660, 112.500],
  ["M9", 414.660, 115.700],
  ["M9", 414.660, 118.900],
  ["M9", 414.660, 156.100],
  ["M9", 414.660, 159.300],
  ["M9", 414.660, 162.500],
  ["M9", 414.660, 165.700],
  ["M9", 414.660, 168.900],
  ["M9", 414.660, 206.100],
  ["M9", 414.660, 209.300],
  ["M9", 414.660, 212.500],
  ["M9", 414.660, 215.700],
  ["M9", 414.660, 218.900],
  ["M9", 414.660, 256.100],
  ["M9", 414.660, 259.300],
  ["M9", 414.660, 262.500],
  ["M9", 414.660, 265.700],
  ["M9", 414.660, 268.900],
  ["M9", 414.660, 306.100],
  ["M9", 414.660, 309.300],
  ["M9", 414.660, 312.500],
  ["M9", 414.660, 315.700],
  ["M9", 464.660, 6.100],
  ["M9", 464.660, 9.300],
  ["M9", 464.660, 12.500],
  ["M9", 464.660, 15.700],
  ["M9", 464.660, 18.900],
  ["M9", 464.660, 56.100],
  ["M9", 464.660, 59.300],
  ["M9", 464.660, 62.500],
  ["M9", 464.660, 65.700],
  ["M9", 464.660, 68.900],
  ["M9", 464.660, 106.100],
  ["M9", 464.660, 109.300],
  ["M9", 464.660, 112.500],
  ["M9", 464.660, 115.700],
  ["M9", 464.660, 118.900],
  ["M9", 464.660, 156.100],
  ["M9", 464.660, 159.300],
  ["M9", 464.660, 162.500],
  ["M9", 464.660, 165.700],
  ["M9", 464.660, 168.900],
  ["M9", 464.660, 206.100],
  ["M9", 464.660, 209.300],
  ["M9", 464.660, 212.500],
  ["M9", 464.660, 215.700],
  ["M9", 464.660, 218.900],
  ["M9", 464.660, 256.100],
  ["M9", 464.660, 259.300],
  ["M9", 464.660, 262.500],
  ["M9", 464.660, 265.700],
  ["M9", 464.660, 268.900],
  ["M9", 464.660, 306.100],
  ["M9", 464.660, 309.300],
  ["M9", 464.660, 312.500],
  ["M9", 464.660, 315.700],
  ["M9", 514.660, 6.100],
  ["M9", 514.660, 9.300],
  ["M9", 514.660, 12.500],
  ["M9", 514.660, 15.700],
  ["M9", 514.660, 18.900],
  ["M9", 514.660, 56.100],
  ["M9", 514.660, 59.300],
  ["M9", 514.660, 62.500],
  ["M9", 514.660, 65.700],
  ["M9", 514.660, 68.900],
  ["M9", 514.660, 106.100],
  ["M9", 514.660, 109.300],
  ["M9", 514.660, 112.500],
  ["M9", 514.660, 115.700],
  ["M9", 514.660, 118.900],
  ["M9", 514.660, 156.100],
  ["M9", 514.660, 159.300],
  ["M9", 514.660, 162.500],
  ["M9", 514.660, 165.700],
  ["M9", 514.660, 168.900],
  ["M9", 514.660, 206.100],
  ["M9", 514.660, 209.300],
  ["M9", 514.660, 212.500],
  ["M9", 514.660, 215.700],
  ["M9", 514.660, 218.900],
  ["M9", 514.660, 256.100],
  ["M9", 514.660, 259.300],
  ["M9", 514.660, 262.500],
  ["M9", 514.660, 265.700],
  ["M9", 514.660, 268.900],
  ["M9", 514.660, 306.100],
  ["M9", 514.660, 309.300],
  ["M9", 514.660, 312.500],
  ["M9", 514.660, 315.700],
  ["M9", 564.660, 6.100],
  ["M9", 564.660, 9.300],
  ["M9", 564.660, 12.500],
  ["M9", 564.660, 15.700],
  ["M9", 564.660, 18.900],
  ["M9", 564.660, 56.100],
  ["M9", 564.660, 59.300],
  ["M9", 564.660, 62.500],
  ["M9", 564.660, 65.700],
  ["M9", 564.660, 68.900],
  ["M9", 564.660, 106.100],
  ["M9", 564.660, 109.300],
  ["M9", 564.660, 112.500],
  ["M9", 564.660, 115.700],
  ["M9", 564.660, 118.900],
  ["M9", 564.660, 156.100],
  ["M9", 564.660, 159.300],
  ["M9", 564.660, 162.500],
  ["M9", 564.660, 165.700],
  ["M9", 564.660, 168.900],
  ["M9", 564.660, 206.100],
  ["M9", 564.660, 209.300],
  ["M9", 564.660, 212.500],
  ["M9", 564.660, 215.700],
  ["M9", 564.660, 218.900],
  ["M9", 564.660, 256.100],
  ["M9", 564.660, 259.300],
  ["M9", 564.660, 262.500],
  ["M9", 564.660, 265.700],
  ["M9", 564.660, 268.900],
  ["M9", 564.660, 306.100],
  ["M9", 564.660, 309.300],
  ["M9", 564.660, 312.500],
  ["M9", 564.660, 315.700],
  ["M9", 614.660, 6.100],
  ["M9", 614.660, 9.300],
  ["M9", 614.660, 12.500],
  ["M9", 614.660, 15.700],
  ["M9", 614.660, 18.900],
  ["M9", 614.660, 56.100],
  ["M9", 614.660, 59.300],
  ["M9", 614.660, 62.500],
  ["M9", 614.660, 65.700],
  ["M9", 614.660, 68.900],
  ["M9", 614.660, 106.100],
  ["M9", 614.660, 109.300],
  ["M9", 614.660, 112.500],
  ["M9", 614.660, 115.700],
  ["M9", 614.660, 118.900],
  ["M9", 614.660, 156.100],
  ["M9", 614.660, 159.300],
  ["M9", 614.660, 162.500],
  ["M9", 614.660, 165.700],
  ["M9", 614.660, 168.900],
  ["M9", 614.660, 206.100],
  ["M9", 614.660, 209.300],
  ["M9", 614.660, 212.500],
  ["M9", 614.660, 215.700],
  ["M9", 614.660, 218.900],
  ["M9", 614.660, 256.100],
  ["M9", 614.660, 259.300],
  ["M9", 614.660, 262.500],
  ["M9", 614.660, 265.700],
  ["M9", 614.660, 268.900],
  ["M9", 614.660, 306.100],
  ["M9", 614.660, 309.300],
  ["M9", 614.660, 312.500],
  ["M9", 614.660, 315.700],
]
sources.VSS = [
  ["M9", 39.660, 31.100],
  ["M9", 39.660, 34.300],
  ["M9", 39.660, 37.500],
  ["M9", 39.660, 40.700],
  ["M9", 39.660, 43.900],
  ["M9", 39.660, 81.100],
  ["M9", 39.660, 84.300],
  ["M9", 39.660, 87.500],
  ["M9", 39.660, 90.700],
  ["M9", 39.660, 93.900],
  ["M9", 39.660, 131.100],
  ["M9", 39.660, 134.300],
  ["M9", 39.660, 137.500],
  ["M9", 39.660, 140.700],
  ["M9", 39.660, 143.900],
  ["M9", 39.660, 181.100],
  ["M9", 39.660, 184.300],
  ["M9", 39.660, 187.500],
  ["M9", 39.660, 190.700],
  ["M9", 39.660, 193.900],
  ["M9", 39.660, 231.100],
  ["M9", 39.660, 234.300],
  ["M9", 39.660, 237.500],
  ["M9", 39.660, 240.700],
  ["M9", 39.660, 243.900],
  ["M9", 39.660, 281.100],
  ["M9", 39.660, 284.300],
  ["M9", 39.660, 287.500],
  ["M9", 39.660, 290.700],
  ["M9", 39.660, 293.900],
  ["M9", 89.660, 31.100],
  ["M9", 89.660, 34.300],
  ["M9", 89.660, 37.500],
  ["M9", 89.660, 40.700],
  ["M9", 89.660, 43.900],
  ["M9", 89.660, 81.100],
  ["M9", 89.660, 84.300],
  ["M9", 89.660, 87.500],
  ["M9", 89.660, 90.700],
  ["M9", 89.660, 93.900],
  ["M9", 89.660, 131.100],
  ["M9", 89.660, 134.300],
  ["M9", 89.660, 137.500],
  ["M9", 89.660, 140.700],
  ["M9", 89.660, 143.900],
  ["M9", 89.660, 181.100],
  ["M9", 89.660, 184.300],
  ["M9", 89.660, 187.500],
  ["M9", 89.660, 190.700],
  ["M9", 89.660, 193.900],
  ["M9", 89.660, 231.100],
  ["M9", 89.660, 234.300],
  ["M9", 89.660, 237.500],
  ["M9", 89.660, 240.700],
  ["M9", 89.660, 243.900],
  ["M9", 89.660, 281.100],
  ["M9", 89.660, 284.300],
  ["M9", 89.660, 287.500],
  ["M9", 89.660, 290.700],
  ["M9", 89.660, 293.900],
  ["M9", 139.660, 31.100],
  ["M9", 139.660, 34.300],
  ["M9", 139.660, 37.500],
  ["M9", 139.660, 40.700],
  ["M9", 139.660, 43.900],
  ["M9", 139.660, 81.100],
  ["M9", 139.660, 84.300],
  ["M9", 139.660, 87.500],
  ["M9", 139.660, 90.700],
  ["M9", 139.660, 93.900],
  ["M9", 139.660, 131.100],
  ["M9", 139.660, 134.300],
  ["M9", 139.660, 137.500],
  ["M9", 139.660, 140.700],
  ["M9", 139.660, 143.900],
  ["M9", 139.660, 181.100],
  ["M9", 139.660, 184.300],
  ["M9", 139.660, 187.500],
  ["M9", 139.660, 190.700],
  ["M9", 139.660, 193.900],
  ["M9", 139.660, 231.100],
  ["M9", 139.660, 234.300],
  ["M9", 139.660, 237.500],
  ["M9", 139.660, 240.700],
  ["M9", 139.660, 243.900],
  ["M9", 139.660, 281.100],
  ["M9", 139.660, 284.300],
  ["M9", 139.660, 287.500],
  ["M9", 139.660, 290.700],
  ["M9", 139.660, 293.900],
  ["M9", 189.660, 31.100],
  ["M9", 189.660, 34.300],
  ["M9", 189.660, 37.500],
  ["M9", 189.660, 40.700],
  ["M9", 189.660, 43.900],
  ["M9", 189.660, 81.100],
  ["M9", 189.660, 84.300],
  ["M9", 189.660, 87.500],
  ["M9", 189.660, 90.700],
  ["M9", 189.660, 93.900],
  ["M9", 189.660, 131.100],
  ["M9", 189.660, 134.300],
  ["M9", 189.660, 137.500],
  ["M9", 189.660, 140.700],
  ["M9", 189.660, 143.900],
  ["M9", 189.660, 181.100],
  ["M9", 189.660, 184.300],
  ["M9", 189.660, 187.500],
  ["M9", 189.660, 190.700],
  ["M9", 189.660, 193.900],
  ["M9", 189.660, 231.100],
  ["M9", 189.660, 234.300],
  ["M9", 189.660, 237.500],
  ["M9", 189.660, 240.700],
  ["M9", 189.660, 243.900],
  ["M9", 189.660, 281.100],
  ["M9", 189.660, 284.300],
  ["M9", 189.660, 287.500],
  ["M9", 189.660, 290.700],
  ["M9", 189.660, 293.900],
  ["M9", 239.660, 31.100],
  ["M9", 239.660, 34.300],
  ["M9", 239.660, 37.500],
  ["M9", 239.660, 40.700],
  ["M9", 239.660, 43.900],
  ["M9", 239.660, 81.100],
  ["M9", 239.660, 84.300],
  ["M9", 239.660, 87.500],
  ["M9", 239.660, 90.700],
  ["M9", 239.660, 93.900],
  ["M9", 239.660, 131.100],
  ["M9", 239.660, 134.300],
  ["M9", 239.660, 137.500],
  ["M9", 239.660, 140.700],
  ["M9", 239.660, 143.900],
  ["M9", 239.660, 181.100],
  ["M9", 239.660, 184.300],
  ["M9", 239.660, 187.500],
  ["M9", 239.660, 190.700],
  ["M9", 239.660, 193.900],
  ["M9", 239.660, 231.100],
  ["M9", 239.660, 234.300],
  ["M9", 239.660, 237.500],
  ["M9", 239.660, 240.700],
  ["M9", 239.660, 243.900],
  ["M9", 239.660, 281.100],
  ["M9", 239.660, 284.300],
  ["M9", 239.660, 287.500],
  ["M9", 239.660, 290.700],
  ["M9", 239.660, 293.900],
  ["M9", 289.660, 31.100],
  ["M9", 289.660, 34.300],
  ["M9", 289.660, 37.500],
  ["M9", 289.660, 40.700],
  ["M9", 289.660, 43.900],
  ["M9", 289.660, 81.100],
  ["M9", 289.660, 84.300],
  ["M9", 289.660, 87.500],
  ["M9", 289.660, 90.700],
  ["M9", 289.660, 93.900],
  ["M9", 289.660, 131.100],
  ["M9", 289.660, 134.300],
  ["M9", 289.660, 137.500],
  ["M9", 289.660, 140.700],
  ["M9", 289.660, 143.900],
  ["M9", 289.660, 181.100],
  ["M9", 289.660, 184.300],
  ["M9", 289.660, 187.500],
  ["M9", 289.660, 190.700],
  ["M9", 289.660, 193.900],
  ["M9", 289.660, 231.100],
  ["M9", 289.660, 234.300],
  ["M9", 289.660, 237.500],
  ["M9", 289.660, 240.700],
  ["M9", 289.660, 243.900],
  ["M9", 289.660, 281.100],
  ["M9", 289.660, 284.300],
  ["M9", 289.660, 287.500],
  ["M9", 289.660, 290.700],
  ["M9", 289.660, 293.900],
  ["M9", 339.660, 31.100],
  ["M9", 339.660, 34.300],
  ["M9", 339.660, 37.500],
  ["M9", 339.660, 40.700],
  ["M9", 339.660, 43.900],
  ["M9", 339.660, 81.100],
  ["M9", 339.660, 84.300],
  ["M9", 339.660, 87.500],
  ["M9", 339.660, 90.700],
  ["M9", 339.660, 93.900],
  ["M9", 339.660, 131.100],
  ["M9", 339.660, 134.300],
  ["M9", 339.660, 137.500],
  ["M9", 339.660, 140.700],
  ["M9", 339.660, 143.900],
  ["M9", 339.660, 181.100],
  ["M9", 339.660, 184.300],
  ["M9", 339.660, 187.500],
  ["M9", 339.660, 190.700],
  ["M9", 339.660, 193.900],
  ["M9", 339.660, 231.100],
  ["M9", 339.660, 234.300],
  ["M9", 339.660, 237.500],
  ["M9", 339.660, 240.700],
  ["M9", 339.660, 243.900],
  ["M9", 339.660, 281.100],
  ["M9", 339.660, 284.300],
  ["M9", 339.660, 287.500],
  ["M9", 339.660, 290.700],
  ["M9", 339.660, 293.900],
  ["M9", 389.660, 31.100],
  ["M9", 389.660, 34.300],
  ["M9", 389.660, 37.500],
  ["M9", 389.660, 40.700],
  ["M9", 389.660, 43.900],
  ["M9", 389.660, 81.100],
  ["M9", 389.660, 84.300],
  ["M9", 389.660, 87.500],
  ["M9", 389.660, 90.700],
  ["M9", 389.660, 93.900],
  ["M9", 389.660, 131.100],
  ["M9", 389.660, 134.300],
  ["M9", 389.660, 137.500],
  ["M9", 389.660, 140.700],
  ["M9", 389.660, 143.900],
  ["M9", 389.660, 181.100],
  ["M9", 389.660, 184.300],
  ["M9", 389.660, 187.500],
  ["M9", 389.660, 190.700],
  ["M9", 389.660, 193.900],
  ["M9", 389.660, 231.100],
  ["M9", 389.660, 234.300],
  ["M9", 389.660, 237.500],
  ["M9", 389.660, 240.700],
  ["M9", 389.660, 243.900],
  ["M9", 389.660, 281.100],
  ["M9", 389.660, 284.300],
  ["M9", 389.660, 287.500],
  ["M9", 389.660, 290.700],
  ["M9", 389.660, 293.900],
  ["M9", 439.660, 31.100],
  ["M9", 439.660, 34.300],
  ["M9", 439.660, 37.500],
  ["M9", 439.660, 40.700],
  ["M9", 439.660, 43.900],
  ["M9", 439.660, 81.100],
  ["M9", 439.660, 84.300],
  ["M9", 439.660, 87.500],
  ["M9", 439.660, 90.700],
  ["M9", 439.660, 93.900],
  ["M9", 439.660, 131.100],
  ["M9", 439.660, 134.300],
  ["M9", 439.660, 137.500],
  ["M9", 439.660, 140.700],
  ["M9", 439.660, 143.900],
  ["M9", 439.660, 181.100],
  ["M9", 439.660, 184.300],
  ["M9", 439.660, 187.500],
  ["M9", 439.660, 190.700],
  ["M9", 439.660, 193.900],
  ["M9", 439.660, 231.100],
  ["M9", 439.660, 234.300],
  ["M9", 439.660, 237.500],
  ["M9", 439.660, 240.700],
  ["M9", 439.660, 243.900],
  ["M9", 439.660, 281.100],
  ["M9", 439.660, 284.300],
  ["M9", 439.660, 287.500],
  ["M9", 439.660, 290.700],
  ["M9", 439.660, 293.900],
  ["M9", 489.660, 31.100],
  ["M9", 489.660, 34.300],
  ["M9", 489.660, 37.500],
  ["M9", 489.660, 40.700],
  ["M9", 489.660, 43.900],
  ["M9", 489.660, 81.100],
  ["M9", 489.660, 84.300],
  ["M9", 489.660, 87.500],
  ["M9", 489.660, 90.700],
  ["M9", 489.660, 93.900],
  ["M9", 489.660, 131.100],
  ["M9", 489.660, 134.300],
  ["M9", 489.660, 137.500],
  ["M9", 489.660, 140.700],
  ["M9", 489.660, 143.900],
  ["M9", 489.660, 181.100],
  ["M9", 489.660, 184.300],
  ["M9", 489.660, 187.500],
  ["M9", 489.660, 190.700],
  ["M9", 489.660, 193.900],
  ["M9", 489.660, 231.100],
  ["M9", 489.660, 234.300],
  ["M9", 489.660, 237.500],
  ["M9", 489.660, 240.700],
  ["M9", 489.660, 243.900],
  ["M9", 489.660, 281.100],
  ["M9", 489.660, 284.300],
  ["M9", 489.660, 287.500],
  ["M9", 489.660, 290.700],
  ["M9", 489.660, 293.900],
  ["M9", 539.660, 31.100],
  ["M9", 539.660, 34.300],
  ["M9", 539.660, 37.500],
  ["M9", 539.660, 40.700],
  ["M9", 539.660, 43.900],
  ["M9", 539.660, 81.100],
  ["M9", 539.660, 84.300],
  ["M9", 539.660, 87.500],
  ["M9", 539.660, 90.700],
  ["M9", 539.660, 93.900],
  ["M9", 539.660, 131.100],
  ["M9", 539.660, 134.300],
  ["M9", 539.660, 137.500],
  ["M9", 539.660, 140.700],
  ["M9", 539.660, 143.900],
  ["M9", 539.660, 181.100],
  ["M9", 539.660, 184.300],
  ["M9", 539.660, 187.500],
  ["M9", 539.660, 190.700],
  ["M9", 539.660, 193.900],
  ["M9", 539.660, 231.100],
  ["M9", 539.660, 234.300],
  ["M9", 539.660, 237.500],
  ["M9", 539.660, 240.700],
  ["M9", 539.660, 243.900],
  ["M9", 539.660, 281.100],
  ["M9", 539.660, 284.300],
  ["M9", 539.660, 287.500],
  ["M9", 539.660, 290.700],
  ["M9", 539.660, 293.900],
  ["M9", 589.660, 31.100],
  ["M9", 589.660, 34.300],
  ["M9", 589.660, 37.500],
  ["M9", 589.660, 40.700],
  ["M9", 589.660, 43.900],
  ["M9", 589.660, 81.100],
  ["M9", 589.660, 84.300],
  ["M9", 589.660, 87.500],
  ["M9", 589.660, 90.700],
  ["M9", 589.660, 93.900],
  ["M9", 589.660, 131.100],
  ["M9", 589.660, 134.300],
  ["M9", 589.660, 137.500],
  ["M9", 589.660, 140.700],
  ["M9", 589.660, 143.900],
  ["M9", 589.660, 181.100],
  ["M9", 589.660, 184.300],
  ["M9", 589.660, 187.500],
  ["M9", 589.660, 190.700],
  ["M9", 589.660, 193.900],
  ["M9", 589.660, 231.100],
  ["M9", 589.660, 234.300],
  ["M9", 589.660, 237.500],
  ["M9", 589.660, 240.700],
  ["M9", 589.660, 243.900],
  ["M9", 589.660, 281.100],
  ["M9", 589.660, 284.300],
  ["M9", 589.660, 287.500],
  ["M9", 589.660, 290.700],
  ["M9", 589.660, 293.900],
]
