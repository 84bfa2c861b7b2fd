set pdn(rail_width) 0.018
set pdn(rail_pitch) 0.54
set pdn(m5) {0.12 0.072 5.4 0.300}
set pdn(m6) {0.288 0.096 5.4 0.513}
set pdn(m7) {0.544 0.4 21.6 3.0}
set pdn(m8) {1.6 1.0 10.8 2.0}
set pdn(m9) {1.6 1.0 10.8 2.0}
set pdn(cut_pitch_m6_m7) {0.078 0.078}
set pdn(cut_pitch_m8_m9) {0.114 0.114}
