# Supply feed points of afc_loop for the drop analysis: where the top's M7 straps cross the loop's M6 straps.
# Written by scripts/power_sources.py from the routed layouts; do not edit.
[power]
sources.VDD = [["M6", 3.8680, 1.4370], ["M6", 14.6680, 1.4370], ["M6", 25.4680, 1.4370], ["M6", 36.2680, 1.4370], ["M6", 47.0680, 1.4370], ["M6", 57.8680, 1.4370], ["M6", 68.6680, 1.4370], ["M6", 3.8680, 6.8370], ["M6", 14.6680, 6.8370], ["M6", 25.4680, 6.8370], ["M6", 36.2680, 6.8370], ["M6", 47.0680, 6.8370], ["M6", 57.8680, 6.8370], ["M6", 68.6680, 6.8370], ["M6", 3.8680, 12.2370], ["M6", 14.6680, 12.2370], ["M6", 25.4680, 12.2370], ["M6", 36.2680, 12.2370], ["M6", 47.0680, 12.2370], ["M6", 57.8680, 12.2370], ["M6", 68.6680, 12.2370], ["M6", 3.8680, 17.6370], ["M6", 14.6680, 17.6370], ["M6", 25.4680, 17.6370], ["M6", 36.2680, 17.6370], ["M6", 47.0680, 17.6370], ["M6", 57.8680, 17.6370], ["M6", 68.6680, 17.6370], ["M6", 3.8680, 23.0370], ["M6", 14.6680, 23.0370], ["M6", 25.4680, 23.0370], ["M6", 36.2680, 23.0370], ["M6", 47.0680, 23.0370], ["M6", 57.8680, 23.0370], ["M6", 68.6680, 23.0370], ["M6", 3.8680, 28.4370], ["M6", 14.6680, 28.4370], ["M6", 25.4680, 28.4370], ["M6", 36.2680, 28.4370], ["M6", 47.0680, 28.4370], ["M6", 57.8680, 28.4370], ["M6", 68.6680, 28.4370], ["M6", 3.8680, 33.8370], ["M6", 14.6680, 33.8370], ["M6", 25.4680, 33.8370], ["M6", 36.2680, 33.8370], ["M6", 47.0680, 33.8370], ["M6", 57.8680, 33.8370], ["M6", 68.6680, 33.8370], ["M6", 3.8680, 39.2370], ["M6", 14.6680, 39.2370], ["M6", 25.4680, 39.2370], ["M6", 36.2680, 39.2370], ["M6", 47.0680, 39.2370], ["M6", 57.8680, 39.2370], ["M6", 68.6680, 39.2370], ["M6", 3.8680, 44.6370], ["M6", 14.6680, 44.6370], ["M6", 25.4680, 44.6370], ["M6", 36.2680, 44.6370], ["M6", 47.0680, 44.6370], ["M6", 57.8680, 44.6370], ["M6", 68.6680, 44.6370], ["M6", 3.8680, 50.0370], ["M6", 14.6680, 50.0370], ["M6", 25.4680, 50.0370], ["M6", 36.2680, 50.0370], ["M6", 47.0680, 50.0370], ["M6", 57.8680, 50.0370], ["M6", 68.6680, 50.0370], ["M6", 3.8680, 55.4370], ["M6", 14.6680, 55.4370], ["M6", 25.4680, 55.4370], ["M6", 36.2680, 55.4370], ["M6", 47.0680, 55.4370], ["M6", 57.8680, 55.4370], ["M6", 68.6680, 55.4370], ["M6", 3.8680, 60.8370], ["M6", 14.6680, 60.8370], ["M6", 25.4680, 60.8370], ["M6", 36.2680, 60.8370], ["M6", 47.0680, 60.8370], ["M6", 57.8680, 60.8370], ["M6", 68.6680, 60.8370], ["M6", 3.8680, 66.2370], ["M6", 14.6680, 66.2370], ["M6", 25.4680, 66.2370], ["M6", 36.2680, 66.2370], ["M6", 47.0680, 66.2370], ["M6", 57.8680, 66.2370], ["M6", 68.6680, 66.2370], ["M6", 3.8680, 71.6370], ["M6", 14.6680, 71.6370], ["M6", 25.4680, 71.6370], ["M6", 36.2680, 71.6370], ["M6", 47.0680, 71.6370], ["M6", 57.8680, 71.6370], ["M6", 68.6680, 71.6370], ["M6", 3.8680, 77.0370], ["M6", 14.6680, 77.0370], ["M6", 25.4680, 77.0370], ["M6", 36.2680, 77.0370], ["M6", 47.0680, 77.0370], ["M6", 57.8680, 77.0370], ["M6", 68.6680, 77.0370], ["M6", 3.8680, 82.4370], ["M6", 14.6680, 82.4370], ["M6", 25.4680, 82.4370], ["M6", 36.2680, 82.4370], ["M6", 47.0680, 82.4370], ["M6", 57.8680, 82.4370], ["M6", 68.6680, 82.4370], ["M6", 3.8680, 87.8370], ["M6", 14.6680, 87.8370], ["M6", 25.4680, 87.8370], ["M6", 36.2680, 87.8370], ["M6", 47.0680, 87.8370], ["M6", 57.8680, 87.8370], ["M6", 68.6680, 87.8370], ["M6", 3.8680, 93.2370], ["M6", 14.6680, 93.2370], ["M6", 25.4680, 93.2370], ["M6", 36.2680, 93.2370], ["M6", 47.0680, 93.2370], ["M6", 57.8680, 93.2370], ["M6", 68.6680, 93.2370], ["M6", 3.8680, 98.6370], ["M6", 14.6680, 98.6370], ["M6", 25.4680, 98.6370], ["M6", 36.2680, 98.6370], ["M6", 47.0680, 98.6370], ["M6", 57.8680, 98.6370], ["M6", 68.6680, 98.6370], ["M6", 3.8680, 104.0370], ["M6", 14.6680, 104.0370], ["M6", 25.4680, 104.0370], ["M6", 36.2680, 104.0370], ["M6", 47.0680, 104.0370], ["M6", 57.8680, 104.0370], ["M6", 68.6680, 104.0370], ["M6", 3.8680, 109.4370], ["M6", 14.6680, 109.4370], ["M6", 25.4680, 109.4370], ["M6", 36.2680, 109.4370], ["M6", 47.0680, 109.4370], ["M6", 57.8680, 109.4370], ["M6", 68.6680, 109.4370], ["M6", 3.8680, 114.8370], ["M6", 14.6680, 114.8370], ["M6", 25.4680, 114.8370], ["M6", 36.2680, 114.8370], ["M6", 47.0680, 114.8370], ["M6", 57.8680, 114.8370], ["M6", 68.6680, 114.8370], ["M6", 3.8680, 120.2370], ["M6", 14.6680, 120.2370], ["M6", 25.4680, 120.2370], ["M6", 36.2680, 120.2370], ["M6", 47.0680, 120.2370], ["M6", 57.8680, 120.2370], ["M6", 68.6680, 120.2370], ["M6", 3.8680, 125.6370], ["M6", 14.6680, 125.6370], ["M6", 25.4680, 125.6370], ["M6", 36.2680, 125.6370], ["M6", 47.0680, 125.6370], ["M6", 57.8680, 125.6370], ["M6", 68.6680, 125.6370], ["M6", 3.8680, 131.0370], ["M6", 14.6680, 131.0370], ["M6", 25.4680, 131.0370], ["M6", 36.2680, 131.0370], ["M6", 47.0680, 131.0370], ["M6", 57.8680, 131.0370], ["M6", 68.6680, 131.0370], ["M6", 3.8680, 136.4370], ["M6", 14.6680, 136.4370], ["M6", 25.4680, 136.4370], ["M6", 36.2680, 136.4370], ["M6", 47.0680, 136.4370], ["M6", 57.8680, 136.4370], ["M6", 68.6680, 136.4370], ["M6", 3.8680, 141.8370], ["M6", 14.6680, 141.8370], ["M6", 25.4680, 141.8370], ["M6", 36.2680, 141.8370], ["M6", 47.0680, 141.8370], ["M6", 57.8680, 141.8370], ["M6", 68.6680, 141.8370], ["M6", 3.8680, 147.2370], ["M6", 14.6680, 147.2370], ["M6", 25.4680, 147.2370], ["M6", 36.2680, 147.2370], ["M6", 47.0680, 147.2370], ["M6", 57.8680, 147.2370], ["M6", 68.6680, 147.2370], ["M6", 3.8680, 152.6370], ["M6", 14.6680, 152.6370], ["M6", 25.4680, 152.6370], ["M6", 36.2680, 152.6370], ["M6", 47.0680, 152.6370], ["M6", 57.8680, 152.6370], ["M6", 68.6680, 152.6370], ["M6", 3.8680, 158.0370], ["M6", 14.6680, 158.0370], ["M6", 25.4680, 158.0370], ["M6", 36.2680, 158.0370], ["M6", 47.0680, 158.0370], ["M6", 57.8680, 158.0370], ["M6", 68.6680, 158.0370], ["M6", 3.8680, 163.4370], ["M6", 14.6680, 163.4370], ["M6", 25.4680, 163.4370], ["M6", 36.2680, 163.4370], ["M6", 47.0680, 163.4370], ["M6", 57.8680, 163.4370], ["M6", 68.6680, 163.4370], ["M6", 3.8680, 168.8370], ["M6", 14.6680, 168.8370], ["M6", 25.4680, 168.8370], ["M6", 36.2680, 168.8370], ["M6", 47.0680, 168.8370], ["M6", 57.8680, 168.8370], ["M6", 68.6680, 168.8370], ["M6", 3.8680, 174.2370], ["M6", 14.6680, 174.2370], ["M6", 25.4680, 174.2370], ["M6", 36.2680, 174.2370], ["M6", 47.0680, 174.2370], ["M6", 57.8680, 174.2370], ["M6", 68.6680, 174.2370], ["M6", 3.8680, 179.6370], ["M6", 14.6680, 179.6370], ["M6", 25.4680, 179.6370], ["M6", 36.2680, 179.6370], ["M6", 47.0680, 179.6370], ["M6", 57.8680, 179.6370], ["M6", 68.6680, 179.6370], ["M6", 3.8680, 185.0370], ["M6", 14.6680, 185.0370], ["M6", 25.4680, 185.0370], ["M6", 36.2680, 185.0370], ["M6", 47.0680, 185.0370], ["M6", 57.8680, 185.0370], ["M6", 68.6680, 185.0370], ["M6", 3.8680, 190.4370], ["M6", 14.6680, 190.4370], ["M6", 25.4680, 190.4370], ["M6", 36.2680, 190.4370], ["M6", 47.0680, 190.4370], ["M6", 57.8680, 190.4370], ["M6", 68.6680, 190.4370], ["M6", 3.8680, 195.8370], ["M6", 14.6680, 195.8370], ["M6", 25.4680, 195.8370], ["M6", 36.2680, 195.8370], ["M6", 47.0680, 195.8370], ["M6", 57.8680, 195.8370], ["M6", 68.6680, 195.8370]]
sources.VSS = [["M6", 2.8760, 1.0530], ["M6", 13.6760, 1.0530], ["M6", 24.4760, 1.0530], ["M6", 35.2760, 1.0530], ["M6", 46.0760, 1.0530], ["M6", 56.8760, 1.0530], ["M6", 67.6760, 1.0530], ["M6", 2.8760, 6.4530], ["M6", 13.6760, 6.4530], ["M6", 24.4760, 6.4530], ["M6", 35.2760, 6.4530], ["M6", 46.0760, 6.4530], ["M6", 56.8760, 6.4530], ["M6", 67.6760, 6.4530], ["M6", 2.8760, 11.8530], ["M6", 13.6760, 11.8530], ["M6", 24.4760, 11.8530], ["M6", 35.2760, 11.8530], ["M6", 46.0760, 11.8530], ["M6", 56.8760, 11.8530], ["M6", 67.6760, 11.8530], ["M6", 2.8760, 17.2530], ["M6", 13.6760, 17.2530], ["M6", 24.4760, 17.2530], ["M6", 35.2760, 17.2530], ["M6", 46.0760, 17.2530], ["M6", 56.8760, 17.2530], ["M6", 67.6760, 17.2530], ["M6", 2.8760, 22.6530], ["M6", 13.6760, 22.6530], ["M6", 24.4760, 22.6530], ["M6", 35.2760, 22.6530], ["M6", 46.0760, 22.6530], ["M6", 56.8760, 22.6530], ["M6", 67.6760, 22.6530], ["M6", 2.8760, 28.0530], ["M6", 13.6760, 28.0530], ["M6", 24.4760, 28.0530], ["M6", 35.2760, 28.0530], ["M6", 46.0760, 28.0530], ["M6", 56.8760, 28.0530], ["M6", 67.6760, 28.0530], ["M6", 2.8760, 33.4530], ["M6", 13.6760, 33.4530], ["M6", 24.4760, 33.4530], ["M6", 35.2760, 33.4530], ["M6", 46.0760, 33.4530], ["M6", 56.8760, 33.4530], ["M6", 67.6760, 33.4530], ["M6", 2.8760, 38.8530], ["M6", 13.6760, 38.8530], ["M6", 24.4760, 38.8530], ["M6", 35.2760, 38.8530], ["M6", 46.0760, 38.8530], ["M6", 56.8760, 38.8530], ["M6", 67.6760, 38.8530], ["M6", 2.8760, 44.2530], ["M6", 13.6760, 44.2530], ["M6", 24.4760, 44.2530], ["M6", 35.2760, 44.2530], ["M6", 46.0760, 44.2530], ["M6", 56.8760, 44.2530], ["M6", 67.6760, 44.2530], ["M6", 2.8760, 49.6530], ["M6", 13.6760, 49.6530], ["M6", 24.4760, 49.6530], ["M6", 35.2760, 49.6530], ["M6", 46.0760, 49.6530], ["M6", 56.8760, 49.6530], ["M6", 67.6760, 49.6530], ["M6", 2.8760, 55.0530], ["M6", 13.6760, 55.0530], ["M6", 24.4760, 55.0530], ["M6", 35.2760, 55.0530], ["M6", 46.0760, 55.0530], ["M6", 56.8760, 55.0530], ["M6", 67.6760, 55.0530], ["M6", 2.8760, 60.4530], ["M6", 13.6760, 60.4530], ["M6", 24.4760, 60.4530], ["M6", 35.2760, 60.4530], ["M6", 46.0760, 60.4530], ["M6", 56.8760, 60.4530], ["M6", 67.6760, 60.4530], ["M6", 2.8760, 65.8530], ["M6", 13.6760, 65.8530], ["M6", 24.4760, 65.8530], ["M6", 35.2760, 65.8530], ["M6", 46.0760, 65.8530], ["M6", 56.8760, 65.8530], ["M6", 67.6760, 65.8530], ["M6", 2.8760, 71.2530], ["M6", 13.6760, 71.2530], ["M6", 24.4760, 71.2530], ["M6", 35.2760, 71.2530], ["M6", 46.0760, 71.2530], ["M6", 56.8760, 71.2530], ["M6", 67.6760, 71.2530], ["M6", 2.8760, 76.6530], ["M6", 13.6760, 76.6530], ["M6", 24.4760, 76.6530], ["M6", 35.2760, 76.6530], ["M6", 46.0760, 76.6530], ["M6", 56.8760, 76.6530], ["M6", 67.6760, 76.6530], ["M6", 2.8760, 82.0530], ["M6", 13.6760, 82.0530], ["M6", 24.4760, 82.0530], ["M6", 35.2760, 82.0530], ["M6", 46.0760, 82.0530], ["M6", 56.8760, 82.0530], ["M6", 67.6760, 82.0530], ["M6", 2.8760, 87.4530], ["M6", 13.6760, 87.4530], ["M6", 24.4760, 87.4530], ["M6", 35.2760, 87.4530], ["M6", 46.0760, 87.4530], ["M6", 56.8760, 87.4530], ["M6", 67.6760, 87.4530], ["M6", 2.8760, 92.8530], ["M6", 13.6760, 92.8530], ["M6", 24.4760, 92.8530], ["M6", 35.2760, 92.8530], ["M6", 46.0760, 92.8530], ["M6", 56.8760, 92.8530], ["M6", 67.6760, 92.8530], ["M6", 2.8760, 98.2530], ["M6", 13.6760, 98.2530], ["M6", 24.4760, 98.2530], ["M6", 35.2760, 98.2530], ["M6", 46.0760, 98.2530], ["M6", 56.8760, 98.2530], ["M6", 67.6760, 98.2530], ["M6", 2.8760, 103.6530], ["M6", 13.6760, 103.6530], ["M6", 24.4760, 103.6530], ["M6", 35.2760, 103.6530], ["M6", 46.0760, 103.6530], ["M6", 56.8760, 103.6530], ["M6", 67.6760, 103.6530], ["M6", 2.8760, 109.0530], ["M6", 13.6760, 109.0530], ["M6", 24.4760, 109.0530], ["M6", 35.2760, 109.0530], ["M6", 46.0760, 109.0530], ["M6", 56.8760, 109.0530], ["M6", 67.6760, 109.0530], ["M6", 2.8760, 114.4530], ["M6", 13.6760, 114.4530], ["M6", 24.4760, 114.4530], ["M6", 35.2760, 114.4530], ["M6", 46.0760, 114.4530], ["M6", 56.8760, 114.4530], ["M6", 67.6760, 114.4530], ["M6", 2.8760, 119.8530], ["M6", 13.6760, 119.8530], ["M6", 24.4760, 119.8530], ["M6", 35.2760, 119.8530], ["M6", 46.0760, 119.8530], ["M6", 56.8760, 119.8530], ["M6", 67.6760, 119.8530], ["M6", 2.8760, 125.2530], ["M6", 13.6760, 125.2530], ["M6", 24.4760, 125.2530], ["M6", 35.2760, 125.2530], ["M6", 46.0760, 125.2530], ["M6", 56.8760, 125.2530], ["M6", 67.6760, 125.2530], ["M6", 2.8760, 130.6530], ["M6", 13.6760, 130.6530], ["M6", 24.4760, 130.6530], ["M6", 35.2760, 130.6530], ["M6", 46.0760, 130.6530], ["M6", 56.8760, 130.6530], ["M6", 67.6760, 130.6530], ["M6", 2.8760, 136.0530], ["M6", 13.6760, 136.0530], ["M6", 24.4760, 136.0530], ["M6", 35.2760, 136.0530], ["M6", 46.0760, 136.0530], ["M6", 56.8760, 136.0530], ["M6", 67.6760, 136.0530], ["M6", 2.8760, 141.4530], ["M6", 13.6760, 141.4530], ["M6", 24.4760, 141.4530], ["M6", 35.2760, 141.4530], ["M6", 46.0760, 141.4530], ["M6", 56.8760, 141.4530], ["M6", 67.6760, 141.4530], ["M6", 2.8760, 146.8530], ["M6", 13.6760, 146.8530], ["M6", 24.4760, 146.8530], ["M6", 35.2760, 146.8530], ["M6", 46.0760, 146.8530], ["M6", 56.8760, 146.8530], ["M6", 67.6760, 146.8530], ["M6", 2.8760, 152.2530], ["M6", 13.6760, 152.2530], ["M6", 24.4760, 152.2530], ["M6", 35.2760, 152.2530], ["M6", 46.0760, 152.2530], ["M6", 56.8760, 152.2530], ["M6", 67.6760, 152.2530], ["M6", 2.8760, 157.6530], ["M6", 13.6760, 157.6530], ["M6", 24.4760, 157.6530], ["M6", 35.2760, 157.6530], ["M6", 46.0760, 157.6530], ["M6", 56.8760, 157.6530], ["M6", 67.6760, 157.6530], ["M6", 2.8760, 163.0530], ["M6", 13.6760, 163.0530], ["M6", 24.4760, 163.0530], ["M6", 35.2760, 163.0530], ["M6", 46.0760, 163.0530], ["M6", 56.8760, 163.0530], ["M6", 67.6760, 163.0530], ["M6", 2.8760, 168.4530], ["M6", 13.6760, 168.4530], ["M6", 24.4760, 168.4530], ["M6", 35.2760, 168.4530], ["M6", 46.0760, 168.4530], ["M6", 56.8760, 168.4530], ["M6", 67.6760, 168.4530], ["M6", 2.8760, 173.8530], ["M6", 13.6760, 173.8530], ["M6", 24.4760, 173.8530], ["M6", 35.2760, 173.8530], ["M6", 46.0760, 173.8530], ["M6", 56.8760, 173.8530], ["M6", 67.6760, 173.8530], ["M6", 2.8760, 179.2530], ["M6", 13.6760, 179.2530], ["M6", 24.4760, 179.2530], ["M6", 35.2760, 179.2530], ["M6", 46.0760, 179.2530], ["M6", 56.8760, 179.2530], ["M6", 67.6760, 179.2530], ["M6", 2.8760, 184.6530], ["M6", 13.6760, 184.6530], ["M6", 24.4760, 184.6530], ["M6", 35.2760, 184.6530], ["M6", 46.0760, 184.6530], ["M6", 56.8760, 184.6530], ["M6", 67.6760, 184.6530], ["M6", 2.8760, 190.0530], ["M6", 13.6760, 190.0530], ["M6", 24.4760, 190.0530], ["M6", 35.2760, 190.0530], ["M6", 46.0760, 190.0530], ["M6", 56.8760, 190.0530], ["M6", 67.6760, 190.0530], ["M6", 2.8760, 195.4530], ["M6", 13.6760, 195.4530], ["M6", 24.4760, 195.4530], ["M6", 35.2760, 195.4530], ["M6", 46.0760, 195.4530], ["M6", 56.8760, 195.4530], ["M6", 67.6760, 195.4530]]
