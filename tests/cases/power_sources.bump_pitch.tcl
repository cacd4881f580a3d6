# Bump array at a pitch other than the mesh's

set bump_pitch_um 40.0
