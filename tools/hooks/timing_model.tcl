# the top times each gate input on its own, so the model may not take two inputs on one net as switching together
set_joint_inputs 0
