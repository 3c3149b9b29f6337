# Icarus rewrites of the RS decoder, each equal in meaning to the original line
# Icarus wants an explicit cast where a conditional picks between two enum values.
s/^\( *state_next = \)\(.* ? S_[A-Z]* : S_[A-Z]*\);$/\1state_t'(\2);/
s/^\( *pass_mode <= \)\(.* ? P_[A-Z]* : P_[A-Z]*\);$/\1pass_t'(\2);/
# Icarus cannot index a two-dimensional packed port by two variables, so the lane is shifted down.
# Unlike the original, a channel number beyond the ports reads 0 here instead of X.
s/ret_data\[channel\]\[8 \* codeword +: 8\]/8'(ret_data >> (32 * channel + 8 * codeword))/
s/ret_erase\[channel\]\[codeword\]/1'(ret_erase >> (4 * channel + codeword))/
