{
  "Sequential": {"internal": 4.0e-02, "switching": 5.0e-03, "leakage": 2.0e-04, "total": 4.52e-02},
  "Combinational": {"internal": 2.5e-02, "switching": 1.5e-02, "leakage": 3.0e-04, "total": 4.03e-02},
  "Clock": {"internal": 2.0e-02, "switching": 1.0e-02, "leakage": 1.0e-04, "total": 3.01e-02},
  "Macro": {"internal": 2.0, "switching": 0.0, "leakage": 4.0e-04, "total": 2.0004},
  "Pad": {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0},
  "Total": {"internal": 2.0, "switching": 0.0, "leakage": 1.0e-03, "total": 2.1160}
}
