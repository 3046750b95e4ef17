# Supply feed points of afc_slice for the drop analysis: where the top's M7 straps cross the slice's M6 straps, the same in every strip.
# Written by scripts/power_sources.py from the routed layouts; do not edit.
[power]
sources.VDD = [["M6", 4.3480, 1.4370], ["M6", 15.1480, 1.4370], ["M6", 25.9480, 1.4370], ["M6", 36.7480, 1.4370], ["M6", 47.5480, 1.4370], ["M6", 58.3480, 1.4370], ["M6", 69.1480, 1.4370], ["M6", 79.9480, 1.4370], ["M6", 90.7480, 1.4370], ["M6", 101.5480, 1.4370], ["M6", 112.3480, 1.4370], ["M6", 123.1480, 1.4370], ["M6", 133.9480, 1.4370], ["M6", 144.7480, 1.4370], ["M6", 155.5480, 1.4370], ["M6", 166.3480, 1.4370], ["M6", 177.1480, 1.4370], ["M6", 187.9480, 1.4370], ["M6", 198.7480, 1.4370], ["M6", 209.5480, 1.4370], ["M6", 220.3480, 1.4370], ["M6", 231.1480, 1.4370], ["M6", 241.9480, 1.4370], ["M6", 252.7480, 1.4370], ["M6", 263.5480, 1.4370], ["M6", 274.3480, 1.4370], ["M6", 285.1480, 1.4370], ["M6", 295.9480, 1.4370], ["M6", 306.7480, 1.4370], ["M6", 317.5480, 1.4370], ["M6", 4.3480, 6.8370], ["M6", 15.1480, 6.8370], ["M6", 25.9480, 6.8370], ["M6", 36.7480, 6.8370], ["M6", 47.5480, 6.8370], ["M6", 58.3480, 6.8370], ["M6", 69.1480, 6.8370], ["M6", 79.9480, 6.8370], ["M6", 90.7480, 6.8370], ["M6", 101.5480, 6.8370], ["M6", 112.3480, 6.8370], ["M6", 123.1480, 6.8370], ["M6", 133.9480, 6.8370], ["M6", 144.7480, 6.8370], ["M6", 155.5480, 6.8370], ["M6", 166.3480, 6.8370], ["M6", 177.1480, 6.8370], ["M6", 187.9480, 6.8370], ["M6", 198.7480, 6.8370], ["M6", 209.5480, 6.8370], ["M6", 220.3480, 6.8370], ["M6", 231.1480, 6.8370], ["M6", 241.9480, 6.8370], ["M6", 252.7480, 6.8370], ["M6", 263.5480, 6.8370], ["M6", 274.3480, 6.8370], ["M6", 285.1480, 6.8370], ["M6", 295.9480, 6.8370], ["M6", 306.7480, 6.8370], ["M6", 317.5480, 6.8370], ["M6", 4.3480, 12.2370], ["M6", 15.1480, 12.2370], ["M6", 25.9480, 12.2370], ["M6", 36.7480, 12.2370], ["M6", 47.5480, 12.2370], ["M6", 58.3480, 12.2370], ["M6", 69.1480, 12.2370], ["M6", 79.9480, 12.2370], ["M6", 90.7480, 12.2370], ["M6", 101.5480, 12.2370], ["M6", 112.3480, 12.2370], ["M6", 123.1480, 12.2370], ["M6", 133.9480, 12.2370], ["M6", 144.7480, 12.2370], ["M6", 155.5480, 12.2370], ["M6", 166.3480, 12.2370], ["M6", 177.1480, 12.2370], ["M6", 187.9480, 12.2370], ["M6", 198.7480, 12.2370], ["M6", 209.5480, 12.2370], ["M6", 220.3480, 12.2370], ["M6", 231.1480, 12.2370], ["M6", 241.9480, 12.2370], ["M6", 252.7480, 12.2370], ["M6", 263.5480, 12.2370], ["M6", 274.3480, 12.2370], ["M6", 285.1480, 12.2370], ["M6", 295.9480, 12.2370], ["M6", 306.7480, 12.2370], ["M6", 317.5480, 12.2370], ["M6", 4.3480, 17.6370], ["M6", 15.1480, 17.6370], ["M6", 25.9480, 17.6370], ["M6", 36.7480, 17.6370], ["M6", 47.5480, 17.6370], ["M6", 58.3480, 17.6370], ["M6", 69.1480, 17.6370], ["M6", 79.9480, 17.6370], ["M6", 90.7480, 17.6370], ["M6", 101.5480, 17.6370], ["M6", 112.3480, 17.6370], ["M6", 123.1480, 17.6370], ["M6", 133.9480, 17.6370], ["M6", 144.7480, 17.6370], ["M6", 155.5480, 17.6370], ["M6", 166.3480, 17.6370], ["M6", 177.1480, 17.6370], ["M6", 187.9480, 17.6370], ["M6", 198.7480, 17.6370], ["M6", 209.5480, 17.6370], ["M6", 220.3480, 17.6370], ["M6", 231.1480, 17.6370], ["M6", 241.9480, 17.6370], ["M6", 252.7480, 17.6370], ["M6", 263.5480, 17.6370], ["M6", 274.3480, 17.6370], ["M6", 285.1480, 17.6370], ["M6", 295.9480, 17.6370], ["M6", 306.7480, 17.6370], ["M6", 317.5480, 17.6370], ["M6", 4.3480, 23.0370], ["M6", 15.1480, 23.0370], ["M6", 25.9480, 23.0370], ["M6", 36.7480, 23.0370], ["M6", 47.5480, 23.0370], ["M6", 58.3480, 23.0370], ["M6", 69.1480, 23.0370], ["M6", 79.9480, 23.0370], ["M6", 90.7480, 23.0370], ["M6", 101.5480, 23.0370], ["M6", 112.3480, 23.0370], ["M6", 123.1480, 23.0370], ["M6", 133.9480, 23.0370], ["M6", 144.7480, 23.0370], ["M6", 155.5480, 23.0370], ["M6", 166.3480, 23.0370], ["M6", 177.1480, 23.0370], ["M6", 187.9480, 23.0370], ["M6", 198.7480, 23.0370], ["M6", 209.5480, 23.0370], ["M6", 220.3480, 23.0370], ["M6", 231.1480, 23.0370], ["M6", 241.9480, 23.0370], ["M6", 252.7480, 23.0370], ["M6", 263.5480, 23.0370], ["M6", 274.3480, 23.0370], ["M6", 285.1480, 23.0370], ["M6", 295.9480, 23.0370], ["M6", 306.7480, 23.0370], ["M6", 317.5480, 23.0370], ["M6", 4.3480, 28.4370], ["M6", 15.1480, 28.4370], ["M6", 25.9480, 28.4370], ["M6", 36.7480, 28.4370], ["M6", 47.5480, 28.4370], ["M6", 58.3480, 28.4370], ["M6", 69.1480, 28.4370], ["M6", 79.9480, 28.4370], ["M6", 90.7480, 28.4370], ["M6", 101.5480, 28.4370], ["M6", 112.3480, 28.4370], ["M6", 123.1480, 28.4370], ["M6", 133.9480, 28.4370], ["M6", 144.7480, 28.4370], ["M6", 155.5480, 28.4370], ["M6", 166.3480, 28.4370], ["M6", 177.1480, 28.4370], ["M6", 187.9480, 28.4370], ["M6", 198.7480, 28.4370], ["M6", 209.5480, 28.4370], ["M6", 220.3480, 28.4370], ["M6", 231.1480, 28.4370], ["M6", 241.9480, 28.4370], ["M6", 252.7480, 28.4370], ["M6", 263.5480, 28.4370], ["M6", 274.3480, 28.4370], ["M6", 285.1480, 28.4370], ["M6", 295.9480, 28.4370], ["M6", 306.7480, 28.4370], ["M6", 317.5480, 28.4370], ["M6", 4.3480, 33.8370], ["M6", 15.1480, 33.8370], ["M6", 25.9480, 33.8370], ["M6", 36.7480, 33.8370], ["M6", 47.5480, 33.8370], ["M6", 58.3480, 33.8370], ["M6", 69.1480, 33.8370], ["M6", 79.9480, 33.8370], ["M6", 90.7480, 33.8370], ["M6", 101.5480, 33.8370], ["M6", 112.3480, 33.8370], ["M6", 123.1480, 33.8370], ["M6", 133.9480, 33.8370], ["M6", 144.7480, 33.8370], ["M6", 155.5480, 33.8370], ["M6", 166.3480, 33.8370], ["M6", 177.1480, 33.8370], ["M6", 187.9480, 33.8370], ["M6", 198.7480, 33.8370], ["M6", 209.5480, 33.8370], ["M6", 220.3480, 33.8370], ["M6", 231.1480, 33.8370], ["M6", 241.9480, 33.8370], ["M6", 252.7480, 33.8370], ["M6", 263.5480, 33.8370], ["M6", 274.3480, 33.8370], ["M6", 285.1480, 33.8370], ["M6", 295.9480, 33.8370], ["M6", 306.7480, 33.8370], ["M6", 317.5480, 33.8370], ["M6", 4.3480, 39.2370], ["M6", 15.1480, 39.2370], ["M6", 25.9480, 39.2370], ["M6", 36.7480, 39.2370], ["M6", 47.5480, 39.2370], ["M6", 58.3480, 39.2370], ["M6", 69.1480, 39.2370], ["M6", 79.9480, 39.2370], ["M6", 90.7480, 39.2370], ["M6", 101.5480, 39.2370], ["M6", 112.3480, 39.2370], ["M6", 123.1480, 39.2370], ["M6", 133.9480, 39.2370], ["M6", 144.7480, 39.2370], ["M6", 155.5480, 39.2370], ["M6", 166.3480, 39.2370], ["M6", 177.1480, 39.2370], ["M6", 187.9480, 39.2370], ["M6", 198.7480, 39.2370], ["M6", 209.5480, 39.2370], ["M6", 220.3480, 39.2370], ["M6", 231.1480, 39.2370], ["M6", 241.9480, 39.2370], ["M6", 252.7480, 39.2370], ["M6", 263.5480, 39.2370], ["M6", 274.3480, 39.2370], ["M6", 285.1480, 39.2370], ["M6", 295.9480, 39.2370], ["M6", 306.7480, 39.2370], ["M6", 317.5480, 39.2370], ["M6", 4.3480, 44.6370], ["M6", 15.1480, 44.6370], ["M6", 25.9480, 44.6370], ["M6", 36.7480, 44.6370], ["M6", 47.5480, 44.6370], ["M6", 58.3480, 44.6370], ["M6", 69.1480, 44.6370], ["M6", 79.9480, 44.6370], ["M6", 90.7480, 44.6370], ["M6", 101.5480, 44.6370], ["M6", 112.3480, 44.6370], ["M6", 123.1480, 44.6370], ["M6", 133.9480, 44.6370], ["M6", 144.7480, 44.6370], ["M6", 155.5480, 44.6370], ["M6", 166.3480, 44.6370], ["M6", 177.1480, 44.6370], ["M6", 187.9480, 44.6370], ["M6", 198.7480, 44.6370], ["M6", 209.5480, 44.6370], ["M6", 220.3480, 44.6370], ["M6", 231.1480, 44.6370], ["M6", 241.9480, 44.6370], ["M6", 252.7480, 44.6370], ["M6", 263.5480, 44.6370], ["M6", 274.3480, 44.6370], ["M6", 285.1480, 44.6370], ["M6", 295.9480, 44.6370], ["M6", 306.7480, 44.6370], ["M6", 317.5480, 44.6370]]
sources.VSS = [["M6", 3.3560, 1.0530], ["M6", 14.1560, 1.0530], ["M6", 24.9560, 1.0530], ["M6", 35.7560, 1.0530], ["M6", 46.5560, 1.0530], ["M6", 57.3560, 1.0530], ["M6", 68.1560, 1.0530], ["M6", 78.9560, 1.0530], ["M6", 89.7560, 1.0530], ["M6", 100.5560, 1.0530], ["M6", 111.3560, 1.0530], ["M6", 122.1560, 1.0530], ["M6", 132.9560, 1.0530], ["M6", 143.7560, 1.0530], ["M6", 154.5560, 1.0530], ["M6", 165.3560, 1.0530], ["M6", 176.1560, 1.0530], ["M6", 186.9560, 1.0530], ["M6", 197.7560, 1.0530], ["M6", 208.5560, 1.0530], ["M6", 219.3560, 1.0530], ["M6", 230.1560, 1.0530], ["M6", 240.9560, 1.0530], ["M6", 251.7560, 1.0530], ["M6", 262.5560, 1.0530], ["M6", 273.3560, 1.0530], ["M6", 284.1560, 1.0530], ["M6", 294.9560, 1.0530], ["M6", 305.7560, 1.0530], ["M6", 316.5560, 1.0530], ["M6", 3.3560, 6.4530], ["M6", 14.1560, 6.4530], ["M6", 24.9560, 6.4530], ["M6", 35.7560, 6.4530], ["M6", 46.5560, 6.4530], ["M6", 57.3560, 6.4530], ["M6", 68.1560, 6.4530], ["M6", 78.9560, 6.4530], ["M6", 89.7560, 6.4530], ["M6", 100.5560, 6.4530], ["M6", 111.3560, 6.4530], ["M6", 122.1560, 6.4530], ["M6", 132.9560, 6.4530], ["M6", 143.7560, 6.4530], ["M6", 154.5560, 6.4530], ["M6", 165.3560, 6.4530], ["M6", 176.1560, 6.4530], ["M6", 186.9560, 6.4530], ["M6", 197.7560, 6.4530], ["M6", 208.5560, 6.4530], ["M6", 219.3560, 6.4530], ["M6", 230.1560, 6.4530], ["M6", 240.9560, 6.4530], ["M6", 251.7560, 6.4530], ["M6", 262.5560, 6.4530], ["M6", 273.3560, 6.4530], ["M6", 284.1560, 6.4530], ["M6", 294.9560, 6.4530], ["M6", 305.7560, 6.4530], ["M6", 316.5560, 6.4530], ["M6", 3.3560, 11.8530], ["M6", 14.1560, 11.8530], ["M6", 24.9560, 11.8530], ["M6", 35.7560, 11.8530], ["M6", 46.5560, 11.8530], ["M6", 57.3560, 11.8530], ["M6", 68.1560, 11.8530], ["M6", 78.9560, 11.8530], ["M6", 89.7560, 11.8530], ["M6", 100.5560, 11.8530], ["M6", 111.3560, 11.8530], ["M6", 122.1560, 11.8530], ["M6", 132.9560, 11.8530], ["M6", 143.7560, 11.8530], ["M6", 154.5560, 11.8530], ["M6", 165.3560, 11.8530], ["M6", 176.1560, 11.8530], ["M6", 186.9560, 11.8530], ["M6", 197.7560, 11.8530], ["M6", 208.5560, 11.8530], ["M6", 219.3560, 11.8530], ["M6", 230.1560, 11.8530], ["M6", 240.9560, 11.8530], ["M6", 251.7560, 11.8530], ["M6", 262.5560, 11.8530], ["M6", 273.3560, 11.8530], ["M6", 284.1560, 11.8530], ["M6", 294.9560, 11.8530], ["M6", 305.7560, 11.8530], ["M6", 316.5560, 11.8530], ["M6", 3.3560, 17.2530], ["M6", 14.1560, 17.2530], ["M6", 24.9560, 17.2530], ["M6", 35.7560, 17.2530], ["M6", 46.5560, 17.2530], ["M6", 57.3560, 17.2530], ["M6", 68.1560, 17.2530], ["M6", 78.9560, 17.2530], ["M6", 89.7560, 17.2530], ["M6", 100.5560, 17.2530], ["M6", 111.3560, 17.2530], ["M6", 122.1560, 17.2530], ["M6", 132.9560, 17.2530], ["M6", 143.7560, 17.2530], ["M6", 154.5560, 17.2530], ["M6", 165.3560, 17.2530], ["M6", 176.1560, 17.2530], ["M6", 186.9560, 17.2530], ["M6", 197.7560, 17.2530], ["M6", 208.5560, 17.2530], ["M6", 219.3560, 17.2530], ["M6", 230.1560, 17.2530], ["M6", 240.9560, 17.2530], ["M6", 251.7560, 17.2530], ["M6", 262.5560, 17.2530], ["M6", 273.3560, 17.2530], ["M6", 284.1560, 17.2530], ["M6", 294.9560, 17.2530], ["M6", 305.7560, 17.2530], ["M6", 316.5560, 17.2530], ["M6", 3.3560, 22.6530], ["M6", 14.1560, 22.6530], ["M6", 24.9560, 22.6530], ["M6", 35.7560, 22.6530], ["M6", 46.5560, 22.6530], ["M6", 57.3560, 22.6530], ["M6", 68.1560, 22.6530], ["M6", 78.9560, 22.6530], ["M6", 89.7560, 22.6530], ["M6", 100.5560, 22.6530], ["M6", 111.3560, 22.6530], ["M6", 122.1560, 22.6530], ["M6", 132.9560, 22.6530], ["M6", 143.7560, 22.6530], ["M6", 154.5560, 22.6530], ["M6", 165.3560, 22.6530], ["M6", 176.1560, 22.6530], ["M6", 186.9560, 22.6530], ["M6", 197.7560, 22.6530], ["M6", 208.5560, 22.6530], ["M6", 219.3560, 22.6530], ["M6", 230.1560, 22.6530], ["M6", 240.9560, 22.6530], ["M6", 251.7560, 22.6530], ["M6", 262.5560, 22.6530], ["M6", 273.3560, 22.6530], ["M6", 284.1560, 22.6530], ["M6", 294.9560, 22.6530], ["M6", 305.7560, 22.6530], ["M6", 316.5560, 22.6530], ["M6", 3.3560, 28.0530], ["M6", 14.1560, 28.0530], ["M6", 24.9560, 28.0530], ["M6", 35.7560, 28.0530], ["M6", 46.5560, 28.0530], ["M6", 57.3560, 28.0530], ["M6", 68.1560, 28.0530], ["M6", 78.9560, 28.0530], ["M6", 89.7560, 28.0530], ["M6", 100.5560, 28.0530], ["M6", 111.3560, 28.0530], ["M6", 122.1560, 28.0530], ["M6", 132.9560, 28.0530], ["M6", 143.7560, 28.0530], ["M6", 154.5560, 28.0530], ["M6", 165.3560, 28.0530], ["M6", 176.1560, 28.0530], ["M6", 186.9560, 28.0530], ["M6", 197.7560, 28.0530], ["M6", 208.5560, 28.0530], ["M6", 219.3560, 28.0530], ["M6", 230.1560, 28.0530], ["M6", 240.9560, 28.0530], ["M6", 251.7560, 28.0530], ["M6", 262.5560, 28.0530], ["M6", 273.3560, 28.0530], ["M6", 284.1560, 28.0530], ["M6", 294.9560, 28.0530], ["M6", 305.7560, 28.0530], ["M6", 316.5560, 28.0530], ["M6", 3.3560, 33.4530], ["M6", 14.1560, 33.4530], ["M6", 24.9560, 33.4530], ["M6", 35.7560, 33.4530], ["M6", 46.5560, 33.4530], ["M6", 57.3560, 33.4530], ["M6", 68.1560, 33.4530], ["M6", 78.9560, 33.4530], ["M6", 89.7560, 33.4530], ["M6", 100.5560, 33.4530], ["M6", 111.3560, 33.4530], ["M6", 122.1560, 33.4530], ["M6", 132.9560, 33.4530], ["M6", 143.7560, 33.4530], ["M6", 154.5560, 33.4530], ["M6", 165.3560, 33.4530], ["M6", 176.1560, 33.4530], ["M6", 186.9560, 33.4530], ["M6", 197.7560, 33.4530], ["M6", 208.5560, 33.4530], ["M6", 219.3560, 33.4530], ["M6", 230.1560, 33.4530], ["M6", 240.9560, 33.4530], ["M6", 251.7560, 33.4530], ["M6", 262.5560, 33.4530], ["M6", 273.3560, 33.4530], ["M6", 284.1560, 33.4530], ["M6", 294.9560, 33.4530], ["M6", 305.7560, 33.4530], ["M6", 316.5560, 33.4530], ["M6", 3.3560, 38.8530], ["M6", 14.1560, 38.8530], ["M6", 24.9560, 38.8530], ["M6", 35.7560, 38.8530], ["M6", 46.5560, 38.8530], ["M6", 57.3560, 38.8530], ["M6", 68.1560, 38.8530], ["M6", 78.9560, 38.8530], ["M6", 89.7560, 38.8530], ["M6", 100.5560, 38.8530], ["M6", 111.3560, 38.8530], ["M6", 122.1560, 38.8530], ["M6", 132.9560, 38.8530], ["M6", 143.7560, 38.8530], ["M6", 154.5560, 38.8530], ["M6", 165.3560, 38.8530], ["M6", 176.1560, 38.8530], ["M6", 186.9560, 38.8530], ["M6", 197.7560, 38.8530], ["M6", 208.5560, 38.8530], ["M6", 219.3560, 38.8530], ["M6", 230.1560, 38.8530], ["M6", 240.9560, 38.8530], ["M6", 251.7560, 38.8530], ["M6", 262.5560, 38.8530], ["M6", 273.3560, 38.8530], ["M6", 284.1560, 38.8530], ["M6", 294.9560, 38.8530], ["M6", 305.7560, 38.8530], ["M6", 316.5560, 38.8530], ["M6", 3.3560, 44.2530], ["M6", 14.1560, 44.2530], ["M6", 24.9560, 44.2530], ["M6", 35.7560, 44.2530], ["M6", 46.5560, 44.2530], ["M6", 57.3560, 44.2530], ["M6", 68.1560, 44.2530], ["M6", 78.9560, 44.2530], ["M6", 89.7560, 44.2530], ["M6", 100.5560, 44.2530], ["M6", 111.3560, 44.2530], ["M6", 122.1560, 44.2530], ["M6", 132.9560, 44.2530], ["M6", 143.7560, 44.2530], ["M6", 154.5560, 44.2530], ["M6", 165.3560, 44.2530], ["M6", 176.1560, 44.2530], ["M6", 186.9560, 44.2530], ["M6", 197.7560, 44.2530], ["M6", 208.5560, 44.2530], ["M6", 219.3560, 44.2530], ["M6", 230.1560, 44.2530], ["M6", 240.9560, 44.2530], ["M6", 251.7560, 44.2530], ["M6", 262.5560, 44.2530], ["M6", 273.3560, 44.2530], ["M6", 284.1560, 44.2530], ["M6", 294.9560, 44.2530], ["M6", 305.7560, 44.2530], ["M6", 316.5560, 44.2530]]
