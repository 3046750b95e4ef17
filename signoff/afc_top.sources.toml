# Supply feed points of afc_top for the drop analysis: where the SoC's M8 straps, 20.0 um apart for each rail, cross the M7 straps.
# Written by scripts/power_sources.py from the routed layouts; do not edit.
[power]
sources.VDD = [["M7", 3.5320, 5.0000], ["M7", 3.5320, 25.0000], ["M7", 3.5320, 45.0000], ["M7", 3.5320, 65.0000], ["M7", 3.5320, 85.0000], ["M7", 3.5320, 105.0000], ["M7", 3.5320, 125.0000], ["M7", 3.5320, 145.0000], ["M7", 3.5320, 165.0000], ["M7", 3.5320, 185.0000], ["M7", 3.5320, 205.0000], ["M7", 14.3320, 5.0000], ["M7", 14.3320, 25.0000], ["M7", 14.3320, 45.0000], ["M7", 14.3320, 65.0000], ["M7", 14.3320, 85.0000], ["M7", 14.3320, 105.0000], ["M7", 14.3320, 125.0000], ["M7", 14.3320, 145.0000], ["M7", 14.3320, 165.0000], ["M7", 14.3320, 185.0000], ["M7", 14.3320, 205.0000], ["M7", 25.1320, 5.0000], ["M7", 25.1320, 25.0000], ["M7", 25.1320, 45.0000], ["M7", 25.1320, 65.0000], ["M7", 25.1320, 85.0000], ["M7", 25.1320, 105.0000], ["M7", 25.1320, 125.0000], ["M7", 25.1320, 145.0000], ["M7", 25.1320, 165.0000], ["M7", 25.1320, 185.0000], ["M7", 25.1320, 205.0000], ["M7", 35.9320, 5.0000], ["M7", 35.9320, 25.0000], ["M7", 35.9320, 45.0000], ["M7", 35.9320, 65.0000], ["M7", 35.9320, 85.0000], ["M7", 35.9320, 105.0000], ["M7", 35.9320, 125.0000], ["M7", 35.9320, 145.0000], ["M7", 35.9320, 165.0000], ["M7", 35.9320, 185.0000], ["M7", 35.9320, 205.0000], ["M7", 46.7320, 5.0000], ["M7", 46.7320, 25.0000], ["M7", 46.7320, 45.0000], ["M7", 46.7320, 65.0000], ["M7", 46.7320, 85.0000], ["M7", 46.7320, 105.0000], ["M7", 46.7320, 125.0000], ["M7", 46.7320, 145.0000], ["M7", 46.7320, 165.0000], ["M7", 46.7320, 185.0000], ["M7", 46.7320, 205.0000], ["M7", 57.5320, 5.0000], ["M7", 57.5320, 25.0000], ["M7", 57.5320, 45.0000], ["M7", 57.5320, 65.0000], ["M7", 57.5320, 85.0000], ["M7", 57.5320, 105.0000], ["M7", 57.5320, 125.0000], ["M7", 57.5320, 145.0000], ["M7", 57.5320, 165.0000], ["M7", 57.5320, 185.0000], ["M7", 57.5320, 205.0000], ["M7", 68.3320, 5.0000], ["M7", 68.3320, 25.0000], ["M7", 68.3320, 45.0000], ["M7", 68.3320, 65.0000], ["M7", 68.3320, 85.0000], ["M7", 68.3320, 105.0000], ["M7", 68.3320, 125.0000], ["M7", 68.3320, 145.0000], ["M7", 68.3320, 165.0000], ["M7", 68.3320, 185.0000], ["M7", 68.3320, 205.0000], ["M7", 79.1320, 5.0000], ["M7", 79.1320, 25.0000], ["M7", 79.1320, 45.0000], ["M7", 79.1320, 65.0000], ["M7", 79.1320, 85.0000], ["M7", 79.1320, 105.0000], ["M7", 79.1320, 125.0000], ["M7", 79.1320, 145.0000], ["M7", 79.1320, 165.0000], ["M7", 79.1320, 185.0000], ["M7", 79.1320, 205.0000], ["M7", 89.9320, 5.0000], ["M7", 89.9320, 25.0000], ["M7", 89.9320, 45.0000], ["M7", 89.9320, 65.0000], ["M7", 89.9320, 85.0000], ["M7", 89.9320, 105.0000], ["M7", 89.9320, 125.0000], ["M7", 89.9320, 145.0000], ["M7", 89.9320, 165.0000], ["M7", 89.9320, 185.0000], ["M7", 89.9320, 205.0000], ["M7", 100.7320, 5.0000], ["M7", 100.7320, 25.0000], ["M7", 100.7320, 45.0000], ["M7", 100.7320, 65.0000], ["M7", 100.7320, 85.0000], ["M7", 100.7320, 105.0000], ["M7", 100.7320, 125.0000], ["M7", 100.7320, 145.0000], ["M7", 100.7320, 165.0000], ["M7", 100.7320, 185.0000], ["M7", 100.7320, 205.0000], ["M7", 111.5320, 5.0000], ["M7", 111.5320, 25.0000], ["M7", 111.5320, 45.0000], ["M7", 111.5320, 65.0000], ["M7", 111.5320, 85.0000], ["M7", 111.5320, 105.0000], ["M7", 111.5320, 125.0000], ["M7", 111.5320, 145.0000], ["M7", 111.5320, 165.0000], ["M7", 111.5320, 185.0000], ["M7", 111.5320, 205.0000], ["M7", 122.3320, 5.0000], ["M7", 122.3320, 25.0000], ["M7", 122.3320, 45.0000], ["M7", 122.3320, 65.0000], ["M7", 122.3320, 85.0000], ["M7", 122.3320, 105.0000], ["M7", 122.3320, 125.0000], ["M7", 122.3320, 145.0000], ["M7", 122.3320, 165.0000], ["M7", 122.3320, 185.0000], ["M7", 122.3320, 205.0000], ["M7", 133.1320, 5.0000], ["M7", 133.1320, 25.0000], ["M7", 133.1320, 45.0000], ["M7", 133.1320, 65.0000], ["M7", 133.1320, 85.0000], ["M7", 133.1320, 105.0000], ["M7", 133.1320, 125.0000], ["M7", 133.1320, 145.0000], ["M7", 133.1320, 165.0000], ["M7", 133.1320, 185.0000], ["M7", 133.1320, 205.0000], ["M7", 143.9320, 5.0000], ["M7", 143.9320, 25.0000], ["M7", 143.9320, 45.0000], ["M7", 143.9320, 65.0000], ["M7", 143.9320, 85.0000], ["M7", 143.9320, 105.0000], ["M7", 143.9320, 125.0000], ["M7", 143.9320, 145.0000], ["M7", 143.9320, 165.0000], ["M7", 143.9320, 185.0000], ["M7", 143.9320, 205.0000], ["M7", 154.7320, 5.0000], ["M7", 154.7320, 25.0000], ["M7", 154.7320, 45.0000], ["M7", 154.7320, 65.0000], ["M7", 154.7320, 85.0000], ["M7", 154.7320, 105.0000], ["M7", 154.7320, 125.0000], ["M7", 154.7320, 145.0000], ["M7", 154.7320, 165.0000], ["M7", 154.7320, 185.0000], ["M7", 154.7320, 205.0000], ["M7", 165.5320, 5.0000], ["M7", 165.5320, 25.0000], ["M7", 165.5320, 45.0000], ["M7", 165.5320, 65.0000], ["M7", 165.5320, 85.0000], ["M7", 165.5320, 105.0000], ["M7", 165.5320, 125.0000], ["M7", 165.5320, 145.0000], ["M7", 165.5320, 165.0000], ["M7", 165.5320, 185.0000], ["M7", 165.5320, 205.0000], ["M7", 176.3320, 5.0000], ["M7", 176.3320, 25.0000], ["M7", 176.3320, 45.0000], ["M7", 176.3320, 65.0000], ["M7", 176.3320, 85.0000], ["M7", 176.3320, 105.0000], ["M7", 176.3320, 125.0000], ["M7", 176.3320, 145.0000], ["M7", 176.3320, 165.0000], ["M7", 176.3320, 185.0000], ["M7", 176.3320, 205.0000], ["M7", 187.1320, 5.0000], ["M7", 187.1320, 25.0000], ["M7", 187.1320, 45.0000], ["M7", 187.1320, 65.0000], ["M7", 187.1320, 85.0000], ["M7", 187.1320, 105.0000], ["M7", 187.1320, 125.0000], ["M7", 187.1320, 145.0000], ["M7", 187.1320, 165.0000], ["M7", 187.1320, 185.0000], ["M7", 187.1320, 205.0000], ["M7", 197.9320, 5.0000], ["M7", 197.9320, 25.0000], ["M7", 197.9320, 45.0000], ["M7", 197.9320, 65.0000], ["M7", 197.9320, 85.0000], ["M7", 197.9320, 105.0000], ["M7", 197.9320, 125.0000], ["M7", 197.9320, 145.0000], ["M7", 197.9320, 165.0000], ["M7", 197.9320, 185.0000], ["M7", 197.9320, 205.0000], ["M7", 208.7320, 5.0000], ["M7", 208.7320, 25.0000], ["M7", 208.7320, 45.0000], ["M7", 208.7320, 65.0000], ["M7", 208.7320, 85.0000], ["M7", 208.7320, 105.0000], ["M7", 208.7320, 125.0000], ["M7", 208.7320, 145.0000], ["M7", 208.7320, 165.0000], ["M7", 208.7320, 185.0000], ["M7", 208.7320, 205.0000], ["M7", 219.5320, 5.0000], ["M7", 219.5320, 25.0000], ["M7", 219.5320, 45.0000], ["M7", 219.5320, 65.0000], ["M7", 219.5320, 85.0000], ["M7", 219.5320, 105.0000], ["M7", 219.5320, 125.0000], ["M7", 219.5320, 145.0000], ["M7", 219.5320, 165.0000], ["M7", 219.5320, 185.0000], ["M7", 219.5320, 205.0000], ["M7", 230.3320, 5.0000], ["M7", 230.3320, 25.0000], ["M7", 230.3320, 45.0000], ["M7", 230.3320, 65.0000], ["M7", 230.3320, 85.0000], ["M7", 230.3320, 105.0000], ["M7", 230.3320, 125.0000], ["M7", 230.3320, 145.0000], ["M7", 230.3320, 165.0000], ["M7", 230.3320, 185.0000], ["M7", 230.3320, 205.0000], ["M7", 241.1320, 5.0000], ["M7", 241.1320, 25.0000], ["M7", 241.1320, 45.0000], ["M7", 241.1320, 65.0000], ["M7", 241.1320, 85.0000], ["M7", 241.1320, 105.0000], ["M7", 241.1320, 125.0000], ["M7", 241.1320, 145.0000], ["M7", 241.1320, 165.0000], ["M7", 241.1320, 185.0000], ["M7", 241.1320, 205.0000], ["M7", 251.9320, 5.0000], ["M7", 251.9320, 25.0000], ["M7", 251.9320, 45.0000], ["M7", 251.9320, 65.0000], ["M7", 251.9320, 85.0000], ["M7", 251.9320, 105.0000], ["M7", 251.9320, 125.0000], ["M7", 251.9320, 145.0000], ["M7", 251.9320, 165.0000], ["M7", 251.9320, 185.0000], ["M7", 251.9320, 205.0000], ["M7", 262.7320, 5.0000], ["M7", 262.7320, 25.0000], ["M7", 262.7320, 45.0000], ["M7", 262.7320, 65.0000], ["M7", 262.7320, 85.0000], ["M7", 262.7320, 105.0000], ["M7", 262.7320, 125.0000], ["M7", 262.7320, 145.0000], ["M7", 262.7320, 165.0000], ["M7", 262.7320, 185.0000], ["M7", 262.7320, 205.0000], ["M7", 273.5320, 5.0000], ["M7", 273.5320, 25.0000], ["M7", 273.5320, 45.0000], ["M7", 273.5320, 65.0000], ["M7", 273.5320, 85.0000], ["M7", 273.5320, 105.0000], ["M7", 273.5320, 125.0000], ["M7", 273.5320, 145.0000], ["M7", 273.5320, 165.0000], ["M7", 273.5320, 185.0000], ["M7", 273.5320, 205.0000], ["M7", 284.3320, 5.0000], ["M7", 284.3320, 25.0000], ["M7", 284.3320, 45.0000], ["M7", 284.3320, 65.0000], ["M7", 284.3320, 85.0000], ["M7", 284.3320, 105.0000], ["M7", 284.3320, 125.0000], ["M7", 284.3320, 145.0000], ["M7", 284.3320, 165.0000], ["M7", 284.3320, 185.0000], ["M7", 284.3320, 205.0000], ["M7", 295.1320, 5.0000], ["M7", 295.1320, 25.0000], ["M7", 295.1320, 45.0000], ["M7", 295.1320, 65.0000], ["M7", 295.1320, 85.0000], ["M7", 295.1320, 105.0000], ["M7", 295.1320, 125.0000], ["M7", 295.1320, 145.0000], ["M7", 295.1320, 165.0000], ["M7", 295.1320, 185.0000], ["M7", 295.1320, 205.0000], ["M7", 305.9320, 5.0000], ["M7", 305.9320, 25.0000], ["M7", 305.9320, 45.0000], ["M7", 305.9320, 65.0000], ["M7", 305.9320, 85.0000], ["M7", 305.9320, 105.0000], ["M7", 305.9320, 125.0000], ["M7", 305.9320, 145.0000], ["M7", 305.9320, 165.0000], ["M7", 305.9320, 185.0000], ["M7", 305.9320, 205.0000], ["M7", 316.7320, 5.0000], ["M7", 316.7320, 25.0000], ["M7", 316.7320, 45.0000], ["M7", 316.7320, 65.0000], ["M7", 316.7320, 85.0000], ["M7", 316.7320, 105.0000], ["M7", 316.7320, 125.0000], ["M7", 316.7320, 145.0000], ["M7", 316.7320, 165.0000], ["M7", 316.7320, 185.0000], ["M7", 316.7320, 205.0000], ["M7", 327.5320, 5.0000], ["M7", 327.5320, 25.0000], ["M7", 327.5320, 45.0000], ["M7", 327.5320, 65.0000], ["M7", 327.5320, 85.0000], ["M7", 327.5320, 105.0000], ["M7", 327.5320, 125.0000], ["M7", 327.5320, 145.0000], ["M7", 327.5320, 165.0000], ["M7", 327.5320, 185.0000], ["M7", 327.5320, 205.0000], ["M7", 338.3320, 5.0000], ["M7", 338.3320, 25.0000], ["M7", 338.3320, 45.0000], ["M7", 338.3320, 65.0000], ["M7", 338.3320, 85.0000], ["M7", 338.3320, 105.0000], ["M7", 338.3320, 125.0000], ["M7", 338.3320, 145.0000], ["M7", 338.3320, 165.0000], ["M7", 338.3320, 185.0000], ["M7", 338.3320, 205.0000], ["M7", 349.1320, 5.0000], ["M7", 349.1320, 25.0000], ["M7", 349.1320, 45.0000], ["M7", 349.1320, 65.0000], ["M7", 349.1320, 85.0000], ["M7", 349.1320, 105.0000], ["M7", 349.1320, 125.0000], ["M7", 349.1320, 145.0000], ["M7", 349.1320, 165.0000], ["M7", 349.1320, 185.0000], ["M7", 349.1320, 205.0000], ["M7", 359.9320, 5.0000], ["M7", 359.9320, 25.0000], ["M7", 359.9320, 45.0000], ["M7", 359.9320, 65.0000], ["M7", 359.9320, 85.0000], ["M7", 359.9320, 105.0000], ["M7", 359.9320, 125.0000], ["M7", 359.9320, 145.0000], ["M7", 359.9320, 165.0000], ["M7", 359.9320, 185.0000], ["M7", 359.9320, 205.0000], ["M7", 370.7320, 5.0000], ["M7", 370.7320, 25.0000], ["M7", 370.7320, 45.0000], ["M7", 370.7320, 65.0000], ["M7", 370.7320, 85.0000], ["M7", 370.7320, 105.0000], ["M7", 370.7320, 125.0000], ["M7", 370.7320, 145.0000], ["M7", 370.7320, 165.0000], ["M7", 370.7320, 185.0000], ["M7", 370.7320, 205.0000], ["M7", 381.5320, 5.0000], ["M7", 381.5320, 25.0000], ["M7", 381.5320, 45.0000], ["M7", 381.5320, 65.0000], ["M7", 381.5320, 85.0000], ["M7", 381.5320, 105.0000], ["M7", 381.5320, 125.0000], ["M7", 381.5320, 145.0000], ["M7", 381.5320, 165.0000], ["M7", 381.5320, 185.0000], ["M7", 381.5320, 205.0000], ["M7", 392.3320, 5.0000], ["M7", 392.3320, 25.0000], ["M7", 392.3320, 45.0000], ["M7", 392.3320, 65.0000], ["M7", 392.3320, 85.0000], ["M7", 392.3320, 105.0000], ["M7", 392.3320, 125.0000], ["M7", 392.3320, 145.0000], ["M7", 392.3320, 165.0000], ["M7", 392.3320, 185.0000], ["M7", 392.3320, 205.0000], ["M7", 403.1320, 5.0000], ["M7", 403.1320, 25.0000], ["M7", 403.1320, 45.0000], ["M7", 403.1320, 65.0000], ["M7", 403.1320, 85.0000], ["M7", 403.1320, 105.0000], ["M7", 403.1320, 125.0000], ["M7", 403.1320, 145.0000], ["M7", 403.1320, 165.0000], ["M7", 403.1320, 185.0000], ["M7", 403.1320, 205.0000], ["M7", 413.9320, 5.0000], ["M7", 413.9320, 25.0000], ["M7", 413.9320, 45.0000], ["M7", 413.9320, 65.0000], ["M7", 413.9320, 85.0000], ["M7", 413.9320, 105.0000], ["M7", 413.9320, 125.0000], ["M7", 413.9320, 145.0000], ["M7", 413.9320, 165.0000], ["M7", 413.9320, 185.0000], ["M7", 413.9320, 205.0000]]
sources.VSS = [["M7", 2.5400, 15.0000], ["M7", 2.5400, 35.0000], ["M7", 2.5400, 55.0000], ["M7", 2.5400, 75.0000], ["M7", 2.5400, 95.0000], ["M7", 2.5400, 115.0000], ["M7", 2.5400, 135.0000], ["M7", 2.5400, 155.0000], ["M7", 2.5400, 175.0000], ["M7", 2.5400, 195.0000], ["M7", 13.3400, 15.0000], ["M7", 13.3400, 35.0000], ["M7", 13.3400, 55.0000], ["M7", 13.3400, 75.0000], ["M7", 13.3400, 95.0000], ["M7", 13.3400, 115.0000], ["M7", 13.3400, 135.0000], ["M7", 13.3400, 155.0000], ["M7", 13.3400, 175.0000], ["M7", 13.3400, 195.0000], ["M7", 24.1400, 15.0000], ["M7", 24.1400, 35.0000], ["M7", 24.1400, 55.0000], ["M7", 24.1400, 75.0000], ["M7", 24.1400, 95.0000], ["M7", 24.1400, 115.0000], ["M7", 24.1400, 135.0000], ["M7", 24.1400, 155.0000], ["M7", 24.1400, 175.0000], ["M7", 24.1400, 195.0000], ["M7", 34.9400, 15.0000], ["M7", 34.9400, 35.0000], ["M7", 34.9400, 55.0000], ["M7", 34.9400, 75.0000], ["M7", 34.9400, 95.0000], ["M7", 34.9400, 115.0000], ["M7", 34.9400, 135.0000], ["M7", 34.9400, 155.0000], ["M7", 34.9400, 175.0000], ["M7", 34.9400, 195.0000], ["M7", 45.7400, 15.0000], ["M7", 45.7400, 35.0000], ["M7", 45.7400, 55.0000], ["M7", 45.7400, 75.0000], ["M7", 45.7400, 95.0000], ["M7", 45.7400, 115.0000], ["M7", 45.7400, 135.0000], ["M7", 45.7400, 155.0000], ["M7", 45.7400, 175.0000], ["M7", 45.7400, 195.0000], ["M7", 56.5400, 15.0000], ["M7", 56.5400, 35.0000], ["M7", 56.5400, 55.0000], ["M7", 56.5400, 75.0000], ["M7", 56.5400, 95.0000], ["M7", 56.5400, 115.0000], ["M7", 56.5400, 135.0000], ["M7", 56.5400, 155.0000], ["M7", 56.5400, 175.0000], ["M7", 56.5400, 195.0000], ["M7", 67.3400, 15.0000], ["M7", 67.3400, 35.0000], ["M7", 67.3400, 55.0000], ["M7", 67.3400, 75.0000], ["M7", 67.3400, 95.0000], ["M7", 67.3400, 115.0000], ["M7", 67.3400, 135.0000], ["M7", 67.3400, 155.0000], ["M7", 67.3400, 175.0000], ["M7", 67.3400, 195.0000], ["M7", 78.1400, 15.0000], ["M7", 78.1400, 35.0000], ["M7", 78.1400, 55.0000], ["M7", 78.1400, 75.0000], ["M7", 78.1400, 95.0000], ["M7", 78.1400, 115.0000], ["M7", 78.1400, 135.0000], ["M7", 78.1400, 155.0000], ["M7", 78.1400, 175.0000], ["M7", 78.1400, 195.0000], ["M7", 88.9400, 15.0000], ["M7", 88.9400, 35.0000], ["M7", 88.9400, 55.0000], ["M7", 88.9400, 75.0000], ["M7", 88.9400, 95.0000], ["M7", 88.9400, 115.0000], ["M7", 88.9400, 135.0000], ["M7", 88.9400, 155.0000], ["M7", 88.9400, 175.0000], ["M7", 88.9400, 195.0000], ["M7", 99.7400, 15.0000], ["M7", 99.7400, 35.0000], ["M7", 99.7400, 55.0000], ["M7", 99.7400, 75.0000], ["M7", 99.7400, 95.0000], ["M7", 99.7400, 115.0000], ["M7", 99.7400, 135.0000], ["M7", 99.7400, 155.0000], ["M7", 99.7400, 175.0000], ["M7", 99.7400, 195.0000], ["M7", 110.5400, 15.0000], ["M7", 110.5400, 35.0000], ["M7", 110.5400, 55.0000], ["M7", 110.5400, 75.0000], ["M7", 110.5400, 95.0000], ["M7", 110.5400, 115.0000], ["M7", 110.5400, 135.0000], ["M7", 110.5400, 155.0000], ["M7", 110.5400, 175.0000], ["M7", 110.5400, 195.0000], ["M7", 121.3400, 15.0000], ["M7", 121.3400, 35.0000], ["M7", 121.3400, 55.0000], ["M7", 121.3400, 75.0000], ["M7", 121.3400, 95.0000], ["M7", 121.3400, 115.0000], ["M7", 121.3400, 135.0000], ["M7", 121.3400, 155.0000], ["M7", 121.3400, 175.0000], ["M7", 121.3400, 195.0000], ["M7", 132.1400, 15.0000], ["M7", 132.1400, 35.0000], ["M7", 132.1400, 55.0000], ["M7", 132.1400, 75.0000], ["M7", 132.1400, 95.0000], ["M7", 132.1400, 115.0000], ["M7", 132.1400, 135.0000], ["M7", 132.1400, 155.0000], ["M7", 132.1400, 175.0000], ["M7", 132.1400, 195.0000], ["M7", 142.9400, 15.0000], ["M7", 142.9400, 35.0000], ["M7", 142.9400, 55.0000], ["M7", 142.9400, 75.0000], ["M7", 142.9400, 95.0000], ["M7", 142.9400, 115.0000], ["M7", 142.9400, 135.0000], ["M7", 142.9400, 155.0000], ["M7", 142.9400, 175.0000], ["M7", 142.9400, 195.0000], ["M7", 153.7400, 15.0000], ["M7", 153.7400, 35.0000], ["M7", 153.7400, 55.0000], ["M7", 153.7400, 75.0000], ["M7", 153.7400, 95.0000], ["M7", 153.7400, 115.0000], ["M7", 153.7400, 135.0000], ["M7", 153.7400, 155.0000], ["M7", 153.7400, 175.0000], ["M7", 153.7400, 195.0000], ["M7", 164.5400, 15.0000], ["M7", 164.5400, 35.0000], ["M7", 164.5400, 55.0000], ["M7", 164.5400, 75.0000], ["M7", 164.5400, 95.0000], ["M7", 164.5400, 115.0000], ["M7", 164.5400, 135.0000], ["M7", 164.5400, 155.0000], ["M7", 164.5400, 175.0000], ["M7", 164.5400, 195.0000], ["M7", 175.3400, 15.0000], ["M7", 175.3400, 35.0000], ["M7", 175.3400, 55.0000], ["M7", 175.3400, 75.0000], ["M7", 175.3400, 95.0000], ["M7", 175.3400, 115.0000], ["M7", 175.3400, 135.0000], ["M7", 175.3400, 155.0000], ["M7", 175.3400, 175.0000], ["M7", 175.3400, 195.0000], ["M7", 186.1400, 15.0000], ["M7", 186.1400, 35.0000], ["M7", 186.1400, 55.0000], ["M7", 186.1400, 75.0000], ["M7", 186.1400, 95.0000], ["M7", 186.1400, 115.0000], ["M7", 186.1400, 135.0000], ["M7", 186.1400, 155.0000], ["M7", 186.1400, 175.0000], ["M7", 186.1400, 195.0000], ["M7", 196.9400, 15.0000], ["M7", 196.9400, 35.0000], ["M7", 196.9400, 55.0000], ["M7", 196.9400, 75.0000], ["M7", 196.9400, 95.0000], ["M7", 196.9400, 115.0000], ["M7", 196.9400, 135.0000], ["M7", 196.9400, 155.0000], ["M7", 196.9400, 175.0000], ["M7", 196.9400, 195.0000], ["M7", 207.7400, 15.0000], ["M7", 207.7400, 35.0000], ["M7", 207.7400, 55.0000], ["M7", 207.7400, 75.0000], ["M7", 207.7400, 95.0000], ["M7", 207.7400, 115.0000], ["M7", 207.7400, 135.0000], ["M7", 207.7400, 155.0000], ["M7", 207.7400, 175.0000], ["M7", 207.7400, 195.0000], ["M7", 218.5400, 15.0000], ["M7", 218.5400, 35.0000], ["M7", 218.5400, 55.0000], ["M7", 218.5400, 75.0000], ["M7", 218.5400, 95.0000], ["M7", 218.5400, 115.0000], ["M7", 218.5400, 135.0000], ["M7", 218.5400, 155.0000], ["M7", 218.5400, 175.0000], ["M7", 218.5400, 195.0000], ["M7", 229.3400, 15.0000], ["M7", 229.3400, 35.0000], ["M7", 229.3400, 55.0000], ["M7", 229.3400, 75.0000], ["M7", 229.3400, 95.0000], ["M7", 229.3400, 115.0000], ["M7", 229.3400, 135.0000], ["M7", 229.3400, 155.0000], ["M7", 229.3400, 175.0000], ["M7", 229.3400, 195.0000], ["M7", 240.1400, 15.0000], ["M7", 240.1400, 35.0000], ["M7", 240.1400, 55.0000], ["M7", 240.1400, 75.0000], ["M7", 240.1400, 95.0000], ["M7", 240.1400, 115.0000], ["M7", 240.1400, 135.0000], ["M7", 240.1400, 155.0000], ["M7", 240.1400, 175.0000], ["M7", 240.1400, 195.0000], ["M7", 250.9400, 15.0000], ["M7", 250.9400, 35.0000], ["M7", 250.9400, 55.0000], ["M7", 250.9400, 75.0000], ["M7", 250.9400, 95.0000], ["M7", 250.9400, 115.0000], ["M7", 250.9400, 135.0000], ["M7", 250.9400, 155.0000], ["M7", 250.9400, 175.0000], ["M7", 250.9400, 195.0000], ["M7", 261.7400, 15.0000], ["M7", 261.7400, 35.0000], ["M7", 261.7400, 55.0000], ["M7", 261.7400, 75.0000], ["M7", 261.7400, 95.0000], ["M7", 261.7400, 115.0000], ["M7", 261.7400, 135.0000], ["M7", 261.7400, 155.0000], ["M7", 261.7400, 175.0000], ["M7", 261.7400, 195.0000], ["M7", 272.5400, 15.0000], ["M7", 272.5400, 35.0000], ["M7", 272.5400, 55.0000], ["M7", 272.5400, 75.0000], ["M7", 272.5400, 95.0000], ["M7", 272.5400, 115.0000], ["M7", 272.5400, 135.0000], ["M7", 272.5400, 155.0000], ["M7", 272.5400, 175.0000], ["M7", 272.5400, 195.0000], ["M7", 283.3400, 15.0000], ["M7", 283.3400, 35.0000], ["M7", 283.3400, 55.0000], ["M7", 283.3400, 75.0000], ["M7", 283.3400, 95.0000], ["M7", 283.3400, 115.0000], ["M7", 283.3400, 135.0000], ["M7", 283.3400, 155.0000], ["M7", 283.3400, 175.0000], ["M7", 283.3400, 195.0000], ["M7", 294.1400, 15.0000], ["M7", 294.1400, 35.0000], ["M7", 294.1400, 55.0000], ["M7", 294.1400, 75.0000], ["M7", 294.1400, 95.0000], ["M7", 294.1400, 115.0000], ["M7", 294.1400, 135.0000], ["M7", 294.1400, 155.0000], ["M7", 294.1400, 175.0000], ["M7", 294.1400, 195.0000], ["M7", 304.9400, 15.0000], ["M7", 304.9400, 35.0000], ["M7", 304.9400, 55.0000], ["M7", 304.9400, 75.0000], ["M7", 304.9400, 95.0000], ["M7", 304.9400, 115.0000], ["M7", 304.9400, 135.0000], ["M7", 304.9400, 155.0000], ["M7", 304.9400, 175.0000], ["M7", 304.9400, 195.0000], ["M7", 315.7400, 15.0000], ["M7", 315.7400, 35.0000], ["M7", 315.7400, 55.0000], ["M7", 315.7400, 75.0000], ["M7", 315.7400, 95.0000], ["M7", 315.7400, 115.0000], ["M7", 315.7400, 135.0000], ["M7", 315.7400, 155.0000], ["M7", 315.7400, 175.0000], ["M7", 315.7400, 195.0000], ["M7", 326.5400, 15.0000], ["M7", 326.5400, 35.0000], ["M7", 326.5400, 55.0000], ["M7", 326.5400, 75.0000], ["M7", 326.5400, 95.0000], ["M7", 326.5400, 115.0000], ["M7", 326.5400, 135.0000], ["M7", 326.5400, 155.0000], ["M7", 326.5400, 175.0000], ["M7", 326.5400, 195.0000], ["M7", 337.3400, 15.0000], ["M7", 337.3400, 35.0000], ["M7", 337.3400, 55.0000], ["M7", 337.3400, 75.0000], ["M7", 337.3400, 95.0000], ["M7", 337.3400, 115.0000], ["M7", 337.3400, 135.0000], ["M7", 337.3400, 155.0000], ["M7", 337.3400, 175.0000], ["M7", 337.3400, 195.0000], ["M7", 348.1400, 15.0000], ["M7", 348.1400, 35.0000], ["M7", 348.1400, 55.0000], ["M7", 348.1400, 75.0000], ["M7", 348.1400, 95.0000], ["M7", 348.1400, 115.0000], ["M7", 348.1400, 135.0000], ["M7", 348.1400, 155.0000], ["M7", 348.1400, 175.0000], ["M7", 348.1400, 195.0000], ["M7", 358.9400, 15.0000], ["M7", 358.9400, 35.0000], ["M7", 358.9400, 55.0000], ["M7", 358.9400, 75.0000], ["M7", 358.9400, 95.0000], ["M7", 358.9400, 115.0000], ["M7", 358.9400, 135.0000], ["M7", 358.9400, 155.0000], ["M7", 358.9400, 175.0000], ["M7", 358.9400, 195.0000], ["M7", 369.7400, 15.0000], ["M7", 369.7400, 35.0000], ["M7", 369.7400, 55.0000], ["M7", 369.7400, 75.0000], ["M7", 369.7400, 95.0000], ["M7", 369.7400, 115.0000], ["M7", 369.7400, 135.0000], ["M7", 369.7400, 155.0000], ["M7", 369.7400, 175.0000], ["M7", 369.7400, 195.0000], ["M7", 380.5400, 15.0000], ["M7", 380.5400, 35.0000], ["M7", 380.5400, 55.0000], ["M7", 380.5400, 75.0000], ["M7", 380.5400, 95.0000], ["M7", 380.5400, 115.0000], ["M7", 380.5400, 135.0000], ["M7", 380.5400, 155.0000], ["M7", 380.5400, 175.0000], ["M7", 380.5400, 195.0000], ["M7", 391.3400, 15.0000], ["M7", 391.3400, 35.0000], ["M7", 391.3400, 55.0000], ["M7", 391.3400, 75.0000], ["M7", 391.3400, 95.0000], ["M7", 391.3400, 115.0000], ["M7", 391.3400, 135.0000], ["M7", 391.3400, 155.0000], ["M7", 391.3400, 175.0000], ["M7", 391.3400, 195.0000], ["M7", 402.1400, 15.0000], ["M7", 402.1400, 35.0000], ["M7", 402.1400, 55.0000], ["M7", 402.1400, 75.0000], ["M7", 402.1400, 95.0000], ["M7", 402.1400, 115.0000], ["M7", 402.1400, 135.0000], ["M7", 402.1400, 155.0000], ["M7", 402.1400, 175.0000], ["M7", 402.1400, 195.0000], ["M7", 412.9400, 15.0000], ["M7", 412.9400, 35.0000], ["M7", 412.9400, 55.0000], ["M7", 412.9400, 75.0000], ["M7", 412.9400, 95.0000], ["M7", 412.9400, 115.0000], ["M7", 412.9400, 135.0000], ["M7", 412.9400, 155.0000], ["M7", 412.9400, 175.0000], ["M7", 412.9400, 195.0000]]
