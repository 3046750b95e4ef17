# Supply feed points of afc_top for the drop analysis: where the SoC's M8 straps, 21.6 um apart for each rail, cross the M7 straps.
# Written by scripts/power_sources.py from the routed layouts; do not edit.
[power]
sources.VDD = [["M7", 3.5320, 5.4000], ["M7", 3.5320, 27.0000], ["M7", 3.5320, 48.6000], ["M7", 3.5320, 70.2000], ["M7", 3.5320, 91.8000], ["M7", 3.5320, 113.4000], ["M7", 3.5320, 135.0000], ["M7", 3.5320, 156.6000], ["M7", 3.5320, 178.2000], ["M7", 3.5320, 199.8000], ["M7", 14.3320, 5.4000], ["M7", 14.3320, 27.0000], ["M7", 14.3320, 48.6000], ["M7", 14.3320, 70.2000], ["M7", 14.3320, 91.8000], ["M7", 14.3320, 113.4000], ["M7", 14.3320, 135.0000], ["M7", 14.3320, 156.6000], ["M7", 14.3320, 178.2000], ["M7", 14.3320, 199.8000], ["M7", 25.1320, 5.4000], ["M7", 25.1320, 27.0000], ["M7", 25.1320, 48.6000], ["M7", 25.1320, 70.2000], ["M7", 25.1320, 91.8000], ["M7", 25.1320, 113.4000], ["M7", 25.1320, 135.0000], ["M7", 25.1320, 156.6000], ["M7", 25.1320, 178.2000], ["M7", 25.1320, 199.8000], ["M7", 35.9320, 5.4000], ["M7", 35.9320, 27.0000], ["M7", 35.9320, 48.6000], ["M7", 35.9320, 70.2000], ["M7", 35.9320, 91.8000], ["M7", 35.9320, 113.4000], ["M7", 35.9320, 135.0000], ["M7", 35.9320, 156.6000], ["M7", 35.9320, 178.2000], ["M7", 35.9320, 199.8000], ["M7", 46.7320, 5.4000], ["M7", 46.7320, 27.0000], ["M7", 46.7320, 48.6000], ["M7", 46.7320, 70.2000], ["M7", 46.7320, 91.8000], ["M7", 46.7320, 113.4000], ["M7", 46.7320, 135.0000], ["M7", 46.7320, 156.6000], ["M7", 46.7320, 178.2000], ["M7", 46.7320, 199.8000], ["M7", 57.5320, 5.4000], ["M7", 57.5320, 27.0000], ["M7", 57.5320, 48.6000], ["M7", 57.5320, 70.2000], ["M7", 57.5320, 91.8000], ["M7", 57.5320, 113.4000], ["M7", 57.5320, 135.0000], ["M7", 57.5320, 156.6000], ["M7", 57.5320, 178.2000], ["M7", 57.5320, 199.8000], ["M7", 68.3320, 5.4000], ["M7", 68.3320, 27.0000], ["M7", 68.3320, 48.6000], ["M7", 68.3320, 70.2000], ["M7", 68.3320, 91.8000], ["M7", 68.3320, 113.4000], ["M7", 68.3320, 135.0000], ["M7", 68.3320, 156.6000], ["M7", 68.3320, 178.2000], ["M7", 68.3320, 199.8000], ["M7", 79.1320, 5.4000], ["M7", 79.1320, 27.0000], ["M7", 79.1320, 48.6000], ["M7", 79.1320, 70.2000], ["M7", 79.1320, 91.8000], ["M7", 79.1320, 113.4000], ["M7", 79.1320, 135.0000], ["M7", 79.1320, 156.6000], ["M7", 79.1320, 178.2000], ["M7", 79.1320, 199.8000], ["M7", 89.9320, 5.4000], ["M7", 89.9320, 27.0000], ["M7", 89.9320, 48.6000], ["M7", 89.9320, 70.2000], ["M7", 89.9320, 91.8000], ["M7", 89.9320, 113.4000], ["M7", 89.9320, 135.0000], ["M7", 89.9320, 156.6000], ["M7", 89.9320, 178.2000], ["M7", 89.9320, 199.8000], ["M7", 100.7320, 5.4000], ["M7", 100.7320, 27.0000], ["M7", 100.7320, 48.6000], ["M7", 100.7320, 70.2000], ["M7", 100.7320, 91.8000], ["M7", 100.7320, 113.4000], ["M7", 100.7320, 135.0000], ["M7", 100.7320, 156.6000], ["M7", 100.7320, 178.2000], ["M7", 100.7320, 199.8000], ["M7", 111.5320, 5.4000], ["M7", 111.5320, 27.0000], ["M7", 111.5320, 48.6000], ["M7", 111.5320, 70.2000], ["M7", 111.5320, 91.8000], ["M7", 111.5320, 113.4000], ["M7", 111.5320, 135.0000], ["M7", 111.5320, 156.6000], ["M7", 111.5320, 178.2000], ["M7", 111.5320, 199.8000], ["M7", 122.3320, 5.4000], ["M7", 122.3320, 27.0000], ["M7", 122.3320, 48.6000], ["M7", 122.3320, 70.2000], ["M7", 122.3320, 91.8000], ["M7", 122.3320, 113.4000], ["M7", 122.3320, 135.0000], ["M7", 122.3320, 156.6000], ["M7", 122.3320, 178.2000], ["M7", 122.3320, 199.8000], ["M7", 133.1320, 5.4000], ["M7", 133.1320, 27.0000], ["M7", 133.1320, 48.6000], ["M7", 133.1320, 70.2000], ["M7", 133.1320, 91.8000], ["M7", 133.1320, 113.4000], ["M7", 133.1320, 135.0000], ["M7", 133.1320, 156.6000], ["M7", 133.1320, 178.2000], ["M7", 133.1320, 199.8000], ["M7", 143.9320, 5.4000], ["M7", 143.9320, 27.0000], ["M7", 143.9320, 48.6000], ["M7", 143.9320, 70.2000], ["M7", 143.9320, 91.8000], ["M7", 143.9320, 113.4000], ["M7", 143.9320, 135.0000], ["M7", 143.9320, 156.6000], ["M7", 143.9320, 178.2000], ["M7", 143.9320, 199.8000], ["M7", 154.7320, 5.4000], ["M7", 154.7320, 27.0000], ["M7", 154.7320, 48.6000], ["M7", 154.7320, 70.2000], ["M7", 154.7320, 91.8000], ["M7", 154.7320, 113.4000], ["M7", 154.7320, 135.0000], ["M7", 154.7320, 156.6000], ["M7", 154.7320, 178.2000], ["M7", 154.7320, 199.8000], ["M7", 165.5320, 5.4000], ["M7", 165.5320, 27.0000], ["M7", 165.5320, 48.6000], ["M7", 165.5320, 70.2000], ["M7", 165.5320, 91.8000], ["M7", 165.5320, 113.4000], ["M7", 165.5320, 135.0000], ["M7", 165.5320, 156.6000], ["M7", 165.5320, 178.2000], ["M7", 165.5320, 199.8000], ["M7", 176.3320, 5.4000], ["M7", 176.3320, 27.0000], ["M7", 176.3320, 48.6000], ["M7", 176.3320, 70.2000], ["M7", 176.3320, 91.8000], ["M7", 176.3320, 113.4000], ["M7", 176.3320, 135.0000], ["M7", 176.3320, 156.6000], ["M7", 176.3320, 178.2000], ["M7", 176.3320, 199.8000], ["M7", 187.1320, 5.4000], ["M7", 187.1320, 27.0000], ["M7", 187.1320, 48.6000], ["M7", 187.1320, 70.2000], ["M7", 187.1320, 91.8000], ["M7", 187.1320, 113.4000], ["M7", 187.1320, 135.0000], ["M7", 187.1320, 156.6000], ["M7", 187.1320, 178.2000], ["M7", 187.1320, 199.8000], ["M7", 197.9320, 5.4000], ["M7", 197.9320, 27.0000], ["M7", 197.9320, 48.6000], ["M7", 197.9320, 70.2000], ["M7", 197.9320, 91.8000], ["M7", 197.9320, 113.4000], ["M7", 197.9320, 135.0000], ["M7", 197.9320, 156.6000], ["M7", 197.9320, 178.2000], ["M7", 197.9320, 199.8000], ["M7", 208.7320, 5.4000], ["M7", 208.7320, 27.0000], ["M7", 208.7320, 48.6000], ["M7", 208.7320, 70.2000], ["M7", 208.7320, 91.8000], ["M7", 208.7320, 113.4000], ["M7", 208.7320, 135.0000], ["M7", 208.7320, 156.6000], ["M7", 208.7320, 178.2000], ["M7", 208.7320, 199.8000], ["M7", 219.5320, 5.4000], ["M7", 219.5320, 27.0000], ["M7", 219.5320, 48.6000], ["M7", 219.5320, 70.2000], ["M7", 219.5320, 91.8000], ["M7", 219.5320, 113.4000], ["M7", 219.5320, 135.0000], ["M7", 219.5320, 156.6000], ["M7", 219.5320, 178.2000], ["M7", 219.5320, 199.8000], ["M7", 230.3320, 5.4000], ["M7", 230.3320, 27.0000], ["M7", 230.3320, 48.6000], ["M7", 230.3320, 70.2000], ["M7", 230.3320, 91.8000], ["M7", 230.3320, 113.4000], ["M7", 230.3320, 135.0000], ["M7", 230.3320, 156.6000], ["M7", 230.3320, 178.2000], ["M7", 230.3320, 199.8000], ["M7", 241.1320, 5.4000], ["M7", 241.1320, 27.0000], ["M7", 241.1320, 48.6000], ["M7", 241.1320, 70.2000], ["M7", 241.1320, 91.8000], ["M7", 241.1320, 113.4000], ["M7", 241.1320, 135.0000], ["M7", 241.1320, 156.6000], ["M7", 241.1320, 178.2000], ["M7", 241.1320, 199.8000], ["M7", 251.9320, 5.4000], ["M7", 251.9320, 27.0000], ["M7", 251.9320, 48.6000], ["M7", 251.9320, 70.2000], ["M7", 251.9320, 91.8000], ["M7", 251.9320, 113.4000], ["M7", 251.9320, 135.0000], ["M7", 251.9320, 156.6000], ["M7", 251.9320, 178.2000], ["M7", 251.9320, 199.8000], ["M7", 262.7320, 5.4000], ["M7", 262.7320, 27.0000], ["M7", 262.7320, 48.6000], ["M7", 262.7320, 70.2000], ["M7", 262.7320, 91.8000], ["M7", 262.7320, 113.4000], ["M7", 262.7320, 135.0000], ["M7", 262.7320, 156.6000], ["M7", 262.7320, 178.2000], ["M7", 262.7320, 199.8000], ["M7", 273.5320, 5.4000], ["M7", 273.5320, 27.0000], ["M7", 273.5320, 48.6000], ["M7", 273.5320, 70.2000], ["M7", 273.5320, 91.8000], ["M7", 273.5320, 113.4000], ["M7", 273.5320, 135.0000], ["M7", 273.5320, 156.6000], ["M7", 273.5320, 178.2000], ["M7", 273.5320, 199.8000], ["M7", 284.3320, 5.4000], ["M7", 284.3320, 27.0000], ["M7", 284.3320, 48.6000], ["M7", 284.3320, 70.2000], ["M7", 284.3320, 91.8000], ["M7", 284.3320, 113.4000], ["M7", 284.3320, 135.0000], ["M7", 284.3320, 156.6000], ["M7", 284.3320, 178.2000], ["M7", 284.3320, 199.8000], ["M7", 295.1320, 5.4000], ["M7", 295.1320, 27.0000], ["M7", 295.1320, 48.6000], ["M7", 295.1320, 70.2000], ["M7", 295.1320, 91.8000], ["M7", 295.1320, 113.4000], ["M7", 295.1320, 135.0000], ["M7", 295.1320, 156.6000], ["M7", 295.1320, 178.2000], ["M7", 295.1320, 199.8000], ["M7", 305.9320, 5.4000], ["M7", 305.9320, 27.0000], ["M7", 305.9320, 48.6000], ["M7", 305.9320, 70.2000], ["M7", 305.9320, 91.8000], ["M7", 305.9320, 113.4000], ["M7", 305.9320, 135.0000], ["M7", 305.9320, 156.6000], ["M7", 305.9320, 178.2000], ["M7", 305.9320, 199.8000], ["M7", 316.7320, 5.4000], ["M7", 316.7320, 27.0000], ["M7", 316.7320, 48.6000], ["M7", 316.7320, 70.2000], ["M7", 316.7320, 91.8000], ["M7", 316.7320, 113.4000], ["M7", 316.7320, 135.0000], ["M7", 316.7320, 156.6000], ["M7", 316.7320, 178.2000], ["M7", 316.7320, 199.8000], ["M7", 327.5320, 5.4000], ["M7", 327.5320, 27.0000], ["M7", 327.5320, 48.6000], ["M7", 327.5320, 70.2000], ["M7", 327.5320, 91.8000], ["M7", 327.5320, 113.4000], ["M7", 327.5320, 135.0000], ["M7", 327.5320, 156.6000], ["M7", 327.5320, 178.2000], ["M7", 327.5320, 199.8000], ["M7", 338.3320, 5.4000], ["M7", 338.3320, 27.0000], ["M7", 338.3320, 48.6000], ["M7", 338.3320, 70.2000], ["M7", 338.3320, 91.8000], ["M7", 338.3320, 113.4000], ["M7", 338.3320, 135.0000], ["M7", 338.3320, 156.6000], ["M7", 338.3320, 178.2000], ["M7", 338.3320, 199.8000], ["M7", 349.1320, 5.4000], ["M7", 349.1320, 27.0000], ["M7", 349.1320, 48.6000], ["M7", 349.1320, 70.2000], ["M7", 349.1320, 91.8000], ["M7", 349.1320, 113.4000], ["M7", 349.1320, 135.0000], ["M7", 349.1320, 156.6000], ["M7", 349.1320, 178.2000], ["M7", 349.1320, 199.8000], ["M7", 359.9320, 5.4000], ["M7", 359.9320, 27.0000], ["M7", 359.9320, 48.6000], ["M7", 359.9320, 70.2000], ["M7", 359.9320, 91.8000], ["M7", 359.9320, 113.4000], ["M7", 359.9320, 135.0000], ["M7", 359.9320, 156.6000], ["M7", 359.9320, 178.2000], ["M7", 359.9320, 199.8000], ["M7", 370.7320, 5.4000], ["M7", 370.7320, 27.0000], ["M7", 370.7320, 48.6000], ["M7", 370.7320, 70.2000], ["M7", 370.7320, 91.8000], ["M7", 370.7320, 113.4000], ["M7", 370.7320, 135.0000], ["M7", 370.7320, 156.6000], ["M7", 370.7320, 178.2000], ["M7", 370.7320, 199.8000], ["M7", 381.5320, 5.4000], ["M7", 381.5320, 27.0000], ["M7", 381.5320, 48.6000], ["M7", 381.5320, 70.2000], ["M7", 381.5320, 91.8000], ["M7", 381.5320, 113.4000], ["M7", 381.5320, 135.0000], ["M7", 381.5320, 156.6000], ["M7", 381.5320, 178.2000], ["M7", 381.5320, 199.8000], ["M7", 392.3320, 5.4000], ["M7", 392.3320, 27.0000], ["M7", 392.3320, 48.6000], ["M7", 392.3320, 70.2000], ["M7", 392.3320, 91.8000], ["M7", 392.3320, 113.4000], ["M7", 392.3320, 135.0000], ["M7", 392.3320, 156.6000], ["M7", 392.3320, 178.2000], ["M7", 392.3320, 199.8000], ["M7", 403.1320, 5.4000], ["M7", 403.1320, 27.0000], ["M7", 403.1320, 48.6000], ["M7", 403.1320, 70.2000], ["M7", 403.1320, 91.8000], ["M7", 403.1320, 113.4000], ["M7", 403.1320, 135.0000], ["M7", 403.1320, 156.6000], ["M7", 403.1320, 178.2000], ["M7", 403.1320, 199.8000], ["M7", 413.9320, 5.4000], ["M7", 413.9320, 27.0000], ["M7", 413.9320, 48.6000], ["M7", 413.9320, 70.2000], ["M7", 413.9320, 91.8000], ["M7", 413.9320, 113.4000], ["M7", 413.9320, 135.0000], ["M7", 413.9320, 156.6000], ["M7", 413.9320, 178.2000], ["M7", 413.9320, 199.8000], ["M7", 424.7320, 5.4000], ["M7", 424.7320, 27.0000], ["M7", 424.7320, 48.6000], ["M7", 424.7320, 70.2000], ["M7", 424.7320, 91.8000], ["M7", 424.7320, 113.4000], ["M7", 424.7320, 135.0000], ["M7", 424.7320, 156.6000], ["M7", 424.7320, 178.2000], ["M7", 424.7320, 199.8000]]
sources.VSS = [["M7", 2.5400, 16.2000], ["M7", 2.5400, 37.8000], ["M7", 2.5400, 59.4000], ["M7", 2.5400, 81.0000], ["M7", 2.5400, 102.6000], ["M7", 2.5400, 124.2000], ["M7", 2.5400, 145.8000], ["M7", 2.5400, 167.4000], ["M7", 2.5400, 189.0000], ["M7", 2.5400, 210.6000], ["M7", 13.3400, 16.2000], ["M7", 13.3400, 37.8000], ["M7", 13.3400, 59.4000], ["M7", 13.3400, 81.0000], ["M7", 13.3400, 102.6000], ["M7", 13.3400, 124.2000], ["M7", 13.3400, 145.8000], ["M7", 13.3400, 167.4000], ["M7", 13.3400, 189.0000], ["M7", 13.3400, 210.6000], ["M7", 24.1400, 16.2000], ["M7", 24.1400, 37.8000], ["M7", 24.1400, 59.4000], ["M7", 24.1400, 81.0000], ["M7", 24.1400, 102.6000], ["M7", 24.1400, 124.2000], ["M7", 24.1400, 145.8000], ["M7", 24.1400, 167.4000], ["M7", 24.1400, 189.0000], ["M7", 24.1400, 210.6000], ["M7", 34.9400, 16.2000], ["M7", 34.9400, 37.8000], ["M7", 34.9400, 59.4000], ["M7", 34.9400, 81.0000], ["M7", 34.9400, 102.6000], ["M7", 34.9400, 124.2000], ["M7", 34.9400, 145.8000], ["M7", 34.9400, 167.4000], ["M7", 34.9400, 189.0000], ["M7", 34.9400, 210.6000], ["M7", 45.7400, 16.2000], ["M7", 45.7400, 37.8000], ["M7", 45.7400, 59.4000], ["M7", 45.7400, 81.0000], ["M7", 45.7400, 102.6000], ["M7", 45.7400, 124.2000], ["M7", 45.7400, 145.8000], ["M7", 45.7400, 167.4000], ["M7", 45.7400, 189.0000], ["M7", 45.7400, 210.6000], ["M7", 56.5400, 16.2000], ["M7", 56.5400, 37.8000], ["M7", 56.5400, 59.4000], ["M7", 56.5400, 81.0000], ["M7", 56.5400, 102.6000], ["M7", 56.5400, 124.2000], ["M7", 56.5400, 145.8000], ["M7", 56.5400, 167.4000], ["M7", 56.5400, 189.0000], ["M7", 56.5400, 210.6000], ["M7", 67.3400, 16.2000], ["M7", 67.3400, 37.8000], ["M7", 67.3400, 59.4000], ["M7", 67.3400, 81.0000], ["M7", 67.3400, 102.6000], ["M7", 67.3400, 124.2000], ["M7", 67.3400, 145.8000], ["M7", 67.3400, 167.4000], ["M7", 67.3400, 189.0000], ["M7", 67.3400, 210.6000], ["M7", 78.1400, 16.2000], ["M7", 78.1400, 37.8000], ["M7", 78.1400, 59.4000], ["M7", 78.1400, 81.0000], ["M7", 78.1400, 102.6000], ["M7", 78.1400, 124.2000], ["M7", 78.1400, 145.8000], ["M7", 78.1400, 167.4000], ["M7", 78.1400, 189.0000], ["M7", 78.1400, 210.6000], ["M7", 88.9400, 16.2000], ["M7", 88.9400, 37.8000], ["M7", 88.9400, 59.4000], ["M7", 88.9400, 81.0000], ["M7", 88.9400, 102.6000], ["M7", 88.9400, 124.2000], ["M7", 88.9400, 145.8000], ["M7", 88.9400, 167.4000], ["M7", 88.9400, 189.0000], ["M7", 88.9400, 210.6000], ["M7", 99.7400, 16.2000], ["M7", 99.7400, 37.8000], ["M7", 99.7400, 59.4000], ["M7", 99.7400, 81.0000], ["M7", 99.7400, 102.6000], ["M7", 99.7400, 124.2000], ["M7", 99.7400, 145.8000], ["M7", 99.7400, 167.4000], ["M7", 99.7400, 189.0000], ["M7", 99.7400, 210.6000], ["M7", 110.5400, 16.2000], ["M7", 110.5400, 37.8000], ["M7", 110.5400, 59.4000], ["M7", 110.5400, 81.0000], ["M7", 110.5400, 102.6000], ["M7", 110.5400, 124.2000], ["M7", 110.5400, 145.8000], ["M7", 110.5400, 167.4000], ["M7", 110.5400, 189.0000], ["M7", 110.5400, 210.6000], ["M7", 121.3400, 16.2000], ["M7", 121.3400, 37.8000], ["M7", 121.3400, 59.4000], ["M7", 121.3400, 81.0000], ["M7", 121.3400, 102.6000], ["M7", 121.3400, 124.2000], ["M7", 121.3400, 145.8000], ["M7", 121.3400, 167.4000], ["M7", 121.3400, 189.0000], ["M7", 121.3400, 210.6000], ["M7", 132.1400, 16.2000], ["M7", 132.1400, 37.8000], ["M7", 132.1400, 59.4000], ["M7", 132.1400, 81.0000], ["M7", 132.1400, 102.6000], ["M7", 132.1400, 124.2000], ["M7", 132.1400, 145.8000], ["M7", 132.1400, 167.4000], ["M7", 132.1400, 189.0000], ["M7", 132.1400, 210.6000], ["M7", 142.9400, 16.2000], ["M7", 142.9400, 37.8000], ["M7", 142.9400, 59.4000], ["M7", 142.9400, 81.0000], ["M7", 142.9400, 102.6000], ["M7", 142.9400, 124.2000], ["M7", 142.9400, 145.8000], ["M7", 142.9400, 167.4000], ["M7", 142.9400, 189.0000], ["M7", 142.9400, 210.6000], ["M7", 153.7400, 16.2000], ["M7", 153.7400, 37.8000], ["M7", 153.7400, 59.4000], ["M7", 153.7400, 81.0000], ["M7", 153.7400, 102.6000], ["M7", 153.7400, 124.2000], ["M7", 153.7400, 145.8000], ["M7", 153.7400, 167.4000], ["M7", 153.7400, 189.0000], ["M7", 153.7400, 210.6000], ["M7", 164.5400, 16.2000], ["M7", 164.5400, 37.8000], ["M7", 164.5400, 59.4000], ["M7", 164.5400, 81.0000], ["M7", 164.5400, 102.6000], ["M7", 164.5400, 124.2000], ["M7", 164.5400, 145.8000], ["M7", 164.5400, 167.4000], ["M7", 164.5400, 189.0000], ["M7", 164.5400, 210.6000], ["M7", 175.3400, 16.2000], ["M7", 175.3400, 37.8000], ["M7", 175.3400, 59.4000], ["M7", 175.3400, 81.0000], ["M7", 175.3400, 102.6000], ["M7", 175.3400, 124.2000], ["M7", 175.3400, 145.8000], ["M7", 175.3400, 167.4000], ["M7", 175.3400, 189.0000], ["M7", 175.3400, 210.6000], ["M7", 186.1400, 16.2000], ["M7", 186.1400, 37.8000], ["M7", 186.1400, 59.4000], ["M7", 186.1400, 81.0000], ["M7", 186.1400, 102.6000], ["M7", 186.1400, 124.2000], ["M7", 186.1400, 145.8000], ["M7", 186.1400, 167.4000], ["M7", 186.1400, 189.0000], ["M7", 186.1400, 210.6000], ["M7", 196.9400, 16.2000], ["M7", 196.9400, 37.8000], ["M7", 196.9400, 59.4000], ["M7", 196.9400, 81.0000], ["M7", 196.9400, 102.6000], ["M7", 196.9400, 124.2000], ["M7", 196.9400, 145.8000], ["M7", 196.9400, 167.4000], ["M7", 196.9400, 189.0000], ["M7", 196.9400, 210.6000], ["M7", 207.7400, 16.2000], ["M7", 207.7400, 37.8000], ["M7", 207.7400, 59.4000], ["M7", 207.7400, 81.0000], ["M7", 207.7400, 102.6000], ["M7", 207.7400, 124.2000], ["M7", 207.7400, 145.8000], ["M7", 207.7400, 167.4000], ["M7", 207.7400, 189.0000], ["M7", 207.7400, 210.6000], ["M7", 218.5400, 16.2000], ["M7", 218.5400, 37.8000], ["M7", 218.5400, 59.4000], ["M7", 218.5400, 81.0000], ["M7", 218.5400, 102.6000], ["M7", 218.5400, 124.2000], ["M7", 218.5400, 145.8000], ["M7", 218.5400, 167.4000], ["M7", 218.5400, 189.0000], ["M7", 218.5400, 210.6000], ["M7", 229.3400, 16.2000], ["M7", 229.3400, 37.8000], ["M7", 229.3400, 59.4000], ["M7", 229.3400, 81.0000], ["M7", 229.3400, 102.6000], ["M7", 229.3400, 124.2000], ["M7", 229.3400, 145.8000], ["M7", 229.3400, 167.4000], ["M7", 229.3400, 189.0000], ["M7", 229.3400, 210.6000], ["M7", 240.1400, 16.2000], ["M7", 240.1400, 37.8000], ["M7", 240.1400, 59.4000], ["M7", 240.1400, 81.0000], ["M7", 240.1400, 102.6000], ["M7", 240.1400, 124.2000], ["M7", 240.1400, 145.8000], ["M7", 240.1400, 167.4000], ["M7", 240.1400, 189.0000], ["M7", 240.1400, 210.6000], ["M7", 250.9400, 16.2000], ["M7", 250.9400, 37.8000], ["M7", 250.9400, 59.4000], ["M7", 250.9400, 81.0000], ["M7", 250.9400, 102.6000], ["M7", 250.9400, 124.2000], ["M7", 250.9400, 145.8000], ["M7", 250.9400, 167.4000], ["M7", 250.9400, 189.0000], ["M7", 250.9400, 210.6000], ["M7", 261.7400, 16.2000], ["M7", 261.7400, 37.8000], ["M7", 261.7400, 59.4000], ["M7", 261.7400, 81.0000], ["M7", 261.7400, 102.6000], ["M7", 261.7400, 124.2000], ["M7", 261.7400, 145.8000], ["M7", 261.7400, 167.4000], ["M7", 261.7400, 189.0000], ["M7", 261.7400, 210.6000], ["M7", 272.5400, 16.2000], ["M7", 272.5400, 37.8000], ["M7", 272.5400, 59.4000], ["M7", 272.5400, 81.0000], ["M7", 272.5400, 102.6000], ["M7", 272.5400, 124.2000], ["M7", 272.5400, 145.8000], ["M7", 272.5400, 167.4000], ["M7", 272.5400, 189.0000], ["M7", 272.5400, 210.6000], ["M7", 283.3400, 16.2000], ["M7", 283.3400, 37.8000], ["M7", 283.3400, 59.4000], ["M7", 283.3400, 81.0000], ["M7", 283.3400, 102.6000], ["M7", 283.3400, 124.2000], ["M7", 283.3400, 145.8000], ["M7", 283.3400, 167.4000], ["M7", 283.3400, 189.0000], ["M7", 283.3400, 210.6000], ["M7", 294.1400, 16.2000], ["M7", 294.1400, 37.8000], ["M7", 294.1400, 59.4000], ["M7", 294.1400, 81.0000], ["M7", 294.1400, 102.6000], ["M7", 294.1400, 124.2000], ["M7", 294.1400, 145.8000], ["M7", 294.1400, 167.4000], ["M7", 294.1400, 189.0000], ["M7", 294.1400, 210.6000], ["M7", 304.9400, 16.2000], ["M7", 304.9400, 37.8000], ["M7", 304.9400, 59.4000], ["M7", 304.9400, 81.0000], ["M7", 304.9400, 102.6000], ["M7", 304.9400, 124.2000], ["M7", 304.9400, 145.8000], ["M7", 304.9400, 167.4000], ["M7", 304.9400, 189.0000], ["M7", 304.9400, 210.6000], ["M7", 315.7400, 16.2000], ["M7", 315.7400, 37.8000], ["M7", 315.7400, 59.4000], ["M7", 315.7400, 81.0000], ["M7", 315.7400, 102.6000], ["M7", 315.7400, 124.2000], ["M7", 315.7400, 145.8000], ["M7", 315.7400, 167.4000], ["M7", 315.7400, 189.0000], ["M7", 315.7400, 210.6000], ["M7", 326.5400, 16.2000], ["M7", 326.5400, 37.8000], ["M7", 326.5400, 59.4000], ["M7", 326.5400, 81.0000], ["M7", 326.5400, 102.6000], ["M7", 326.5400, 124.2000], ["M7", 326.5400, 145.8000], ["M7", 326.5400, 167.4000], ["M7", 326.5400, 189.0000], ["M7", 326.5400, 210.6000], ["M7", 337.3400, 16.2000], ["M7", 337.3400, 37.8000], ["M7", 337.3400, 59.4000], ["M7", 337.3400, 81.0000], ["M7", 337.3400, 102.6000], ["M7", 337.3400, 124.2000], ["M7", 337.3400, 145.8000], ["M7", 337.3400, 167.4000], ["M7", 337.3400, 189.0000], ["M7", 337.3400, 210.6000], ["M7", 348.1400, 16.2000], ["M7", 348.1400, 37.8000], ["M7", 348.1400, 59.4000], ["M7", 348.1400, 81.0000], ["M7", 348.1400, 102.6000], ["M7", 348.1400, 124.2000], ["M7", 348.1400, 145.8000], ["M7", 348.1400, 167.4000], ["M7", 348.1400, 189.0000], ["M7", 348.1400, 210.6000], ["M7", 358.9400, 16.2000], ["M7", 358.9400, 37.8000], ["M7", 358.9400, 59.4000], ["M7", 358.9400, 81.0000], ["M7", 358.9400, 102.6000], ["M7", 358.9400, 124.2000], ["M7", 358.9400, 145.8000], ["M7", 358.9400, 167.4000], ["M7", 358.9400, 189.0000], ["M7", 358.9400, 210.6000], ["M7", 369.7400, 16.2000], ["M7", 369.7400, 37.8000], ["M7", 369.7400, 59.4000], ["M7", 369.7400, 81.0000], ["M7", 369.7400, 102.6000], ["M7", 369.7400, 124.2000], ["M7", 369.7400, 145.8000], ["M7", 369.7400, 167.4000], ["M7", 369.7400, 189.0000], ["M7", 369.7400, 210.6000], ["M7", 380.5400, 16.2000], ["M7", 380.5400, 37.8000], ["M7", 380.5400, 59.4000], ["M7", 380.5400, 81.0000], ["M7", 380.5400, 102.6000], ["M7", 380.5400, 124.2000], ["M7", 380.5400, 145.8000], ["M7", 380.5400, 167.4000], ["M7", 380.5400, 189.0000], ["M7", 380.5400, 210.6000], ["M7", 391.3400, 16.2000], ["M7", 391.3400, 37.8000], ["M7", 391.3400, 59.4000], ["M7", 391.3400, 81.0000], ["M7", 391.3400, 102.6000], ["M7", 391.3400, 124.2000], ["M7", 391.3400, 145.8000], ["M7", 391.3400, 167.4000], ["M7", 391.3400, 189.0000], ["M7", 391.3400, 210.6000], ["M7", 402.1400, 16.2000], ["M7", 402.1400, 37.8000], ["M7", 402.1400, 59.4000], ["M7", 402.1400, 81.0000], ["M7", 402.1400, 102.6000], ["M7", 402.1400, 124.2000], ["M7", 402.1400, 145.8000], ["M7", 402.1400, 167.4000], ["M7", 402.1400, 189.0000], ["M7", 402.1400, 210.6000], ["M7", 412.9400, 16.2000], ["M7", 412.9400, 37.8000], ["M7", 412.9400, 59.4000], ["M7", 412.9400, 81.0000], ["M7", 412.9400, 102.6000], ["M7", 412.9400, 124.2000], ["M7", 412.9400, 145.8000], ["M7", 412.9400, 167.4000], ["M7", 412.9400, 189.0000], ["M7", 412.9400, 210.6000], ["M7", 423.7400, 16.2000], ["M7", 423.7400, 37.8000], ["M7", 423.7400, 59.4000], ["M7", 423.7400, 81.0000], ["M7", 423.7400, 102.6000], ["M7", 423.7400, 124.2000], ["M7", 423.7400, 145.8000], ["M7", 423.7400, 167.4000], ["M7", 423.7400, 189.0000], ["M7", 423.7400, 210.6000]]
