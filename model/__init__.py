"""Reference model of the d2dcap capture block."""
