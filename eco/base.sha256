# release 1.1 as routed and filled on a514931: final.def, and final.gds with its record dates cleared
1a4466b4319ac0f6c90411b3889d1a7c4a2f0ca663141dc224e506419dc2ab4c  def
dd891f69b8aef1890abed4e6594df845b226264cf9b96f890635fd02756aa445  gds
